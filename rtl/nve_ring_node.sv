// Register ring node 0: frame decoding, the configuration registers and reads
// of the status mirror
//
// Every byte goes through the port register and the output register, so a
// frame leaves two ring_clk cycles after it arrived, with read data and the
// response put in on the way. A frame is acted on only once all four bytes
// have arrived, which keeps a cut frame from writing anything.
module nve_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        cfg_enable_next,
  output logic [15:0] cfg_s2_next,
  output logic [9:0]  cfg_tps_next,

  input  logic [1:0]  mirror_status,
  input  logic [15:0] mirror_tone_count,
  input  logic [15:0] mirror_frame_errors,
  input  logic [15:0] mirror_pivot_floors,
  input  logic [15:0] mirror_slot_errors
);

  logic [7:0]  in_data;
  logic        in_valid;
  logic        last_valid;

  logic [1:0]  byte_count;
  logic [7:0]  command;
  logic [7:0]  held_byte;

  logic        frame_byte;
  logic        ours;
  logic        write;
  logic [3:0]  address;
  logic        writable;
  logic        readable;
  logic        error;
  logic        write_strobe;
  logic [15:0] read_value;
  logic [15:0] write_value;
  logic [7:0]  out_byte;
  logic        cfg_enable_ring;
  logic [15:0] cfg_s2_ring;
  logic [9:0]  cfg_tps_ring;

  // Port registers
  // Both valid flops reset high, so the first byte taken after reset can
  // never open a frame. With the two stages of the reset synchronizer in
  // front, ring_in_valid is ignored for three cycles after ring_rst_n rises.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_valid <= 1'b1;
      last_valid <= 1'b1;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
      last_valid <= in_valid;
    end
  end

  // Frame position
  assign frame_byte = in_valid & ((byte_count != 2'd0) | ~last_valid);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
    end else if (frame_byte) begin
      byte_count <= byte_count + 2'd1;
    end else begin
      byte_count <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command <= '0;
    end else if (frame_byte && byte_count == 2'd0) begin
      command <= in_data;
    end
  end

  // Command decode
  assign ours = command[6:4] == 3'd0;
  assign write = command[7];
  assign address = command[3:0];
  assign writable = address < 4'd3;
  assign readable = address < 4'd8;
  assign error = write ? ~writable : ~readable;

  // Read data
  always_comb begin
    case (address)
      4'd0: read_value = {15'd0, cfg_enable_ring};
      4'd1: read_value = cfg_s2_ring;
      4'd2: read_value = {6'd0, cfg_tps_ring};
      4'd3: read_value = {14'd0, mirror_status};
      4'd4: read_value = mirror_tone_count;
      4'd5: read_value = mirror_frame_errors;
      4'd6: read_value = mirror_pivot_floors;
      4'd7: read_value = mirror_slot_errors;
      default: read_value = 16'd0;
    endcase
  end

  // Byte 1 of a write, or the low byte of a read taken with its high byte so
  // that a mirror refresh between the two bytes can't split the value
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_byte <= '0;
    end else if (frame_byte && byte_count == 2'd1) begin
      held_byte <= write ? in_data : read_value[7:0];
    end
  end

  // Forwarded byte
  always_comb begin
    out_byte = in_data;
    if (ours && !write && byte_count == 2'd1) begin
      out_byte = read_value[15:8];
    end
    if (ours && !write && byte_count == 2'd2) begin
      out_byte = held_byte;
    end
    if (ours && byte_count == 2'd3) begin
      out_byte = {6'd0, error, 1'b1};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_valid <= frame_byte;
    end
  end

  // Register write, once byte 3 shows the frame complete
  // Byte 2 of a write passes unchanged, so it is still in the output register.
  assign write_strobe = frame_byte && byte_count == 2'd3 && ours && write && writable;
  assign write_value = {held_byte, ring_out_data};

  // The values after this edge also go to the configuration bundle, which
  // loads them a cycle ahead of its request.
  always_comb begin
    cfg_enable_next = cfg_enable_ring;
    cfg_s2_next = cfg_s2_ring;
    cfg_tps_next = cfg_tps_ring;
    if (write_strobe) begin
      case (address[1:0])
        2'd0: cfg_enable_next = write_value[0];
        2'd1: cfg_s2_next = write_value;
        default: cfg_tps_next = write_value[9:0];
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_enable_ring <= 1'b0;
      cfg_s2_ring <= 16'd0;
      cfg_tps_ring <= 10'd600;
    end else begin
      cfg_enable_ring <= cfg_enable_next;
      cfg_s2_ring <= cfg_s2_next;
      cfg_tps_ring <= cfg_tps_next;
    end
  end

endmodule
