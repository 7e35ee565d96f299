// Unit bench for nve_ring_node behind its reset synchronizer
`timescale 1ns / 1ps

module tb_nve_ring_node;

  logic        ring_clk = 1'b0;
  logic        ring_rst_pin_n = 1'b1;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        cfg_enable_next;
  logic [15:0] cfg_s2_next;
  logic [9:0]  cfg_tps_next;
  logic        cfg_enable_ring;
  logic [15:0] cfg_s2_ring;
  logic [9:0]  cfg_tps_ring;
  logic [1:0]  mirror_status = '0;
  logic [15:0] mirror_tone_count = '0;
  logic [15:0] mirror_frame_errors = '0;
  logic [15:0] mirror_pivot_floors = '0;
  logic [15:0] mirror_slot_errors = '0;

  nve_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  nve_ring_node dut (.*);

  // Register values as the node holds them
  assign cfg_enable_ring = dut.cfg_enable_ring;
  assign cfg_s2_ring = dut.cfg_s2_ring;
  assign cfg_tps_ring = dut.cfg_tps_ring;

  always #20 ring_clk = ~ring_clk;

  int checks = 0;
  int failures = 0;

  task automatic fail(string text);
    checks++;
    failures++;
    if (failures <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Mirror inputs, new values on every cycle while moving
  logic mirror_moving = 1'b0;

  always @(negedge ring_clk) begin
    if (mirror_moving) begin
      mirror_status = 2'($urandom);
      mirror_tone_count = 16'($urandom);
      mirror_frame_errors = 16'($urandom);
      mirror_pivot_floors = 16'($urandom);
      mirror_slot_errors = 16'($urandom);
    end
  end

  // Reference model
  // Timed from the pin: ring_in_valid is ignored in the three cycles after
  // ring_rst_pin_n rises, a frame byte leaves two cycles after it arrived, and
  // a write lands when byte 3 has arrived.
  int          since_release = 0;
  logic        model_last_valid = 1'b1;
  int          position = -1;
  logic        pending_frame = 1'b0;
  int          pending_position = 0;
  logic [7:0]  pending_data = '0;
  logic        expect_valid = 1'b0;
  logic [7:0]  expect_data = '0;
  logic [7:0]  model_command = '0;
  logic [7:0]  model_high = '0;
  logic [7:0]  model_low = '0;
  logic        model_enable = 1'b0;
  logic [15:0] model_s2 = '0;
  logic [9:0]  model_tps = 10'd600;
  int          model_writes = 0;
  logic        armed = 1'b0;

  function automatic logic [15:0] model_read(logic [3:0] address);
    case (address)
      4'd0: return {15'd0, model_enable};
      4'd1: return model_s2;
      4'd2: return {6'd0, model_tps};
      4'd3: return {14'd0, mirror_status};
      4'd4: return mirror_tone_count;
      4'd5: return mirror_frame_errors;
      4'd6: return mirror_pivot_floors;
      4'd7: return mirror_slot_errors;
      default: return 16'd0;
    endcase
  endfunction

  always @(negedge ring_rst_pin_n) begin
    since_release = 0;
    position = -1;
    pending_frame = 1'b0;
    expect_valid = 1'b0;
    model_enable = 1'b0;
    model_s2 = '0;
    model_tps = 10'd600;
  end

  always @(posedge ring_clk) begin
    logic       ours;
    logic       write;
    logic [3:0] address;
    logic       error;
    logic [15:0] value;

    // Outputs and registers, as left by the previous edge
    if (!armed) begin
      // Nothing is known before the first edge in reset
    end else if (ring_out_valid !== expect_valid || (expect_valid && ring_out_data !== expect_data)) begin
      fail($sformatf("ring_out %b/%h, expected %b/%h", ring_out_valid, ring_out_data, expect_valid, expect_data));
    end else if (expect_valid) begin
      checks++;
    end
    if (armed && (cfg_enable_ring !== model_enable || cfg_s2_ring !== model_s2 || cfg_tps_ring !== model_tps)) begin
      fail($sformatf("registers %b %h %h, expected %b %h %h", cfg_enable_ring, cfg_s2_ring, cfg_tps_ring,
                     model_enable, model_s2, model_tps));
    end

    armed = armed | ~ring_rst_pin_n;

    if (ring_rst_pin_n) begin
      // Byte taken at the previous edge
      expect_valid = pending_frame;
      expect_data = pending_data;
      ours = model_command[6:4] == 3'd0;
      write = model_command[7];
      address = model_command[3:0];
      error = write ? address > 4'd2 : address > 4'd7;
      if (pending_frame) begin
        case (pending_position)
          0: begin
            model_command = pending_data;
          end
          1: begin
            model_high = pending_data;
            if (ours && !write) begin
              value = model_read(address);
              expect_data = value[15:8];
              model_low = value[7:0];
            end
          end
          2: begin
            if (ours && !write) begin
              expect_data = model_low;
            end else begin
              model_low = pending_data;
            end
          end
          default: begin
            if (ours) begin
              expect_data = {6'd0, error, 1'b1};
            end
            if (ours && write && !error) begin
              model_writes++;
              case (address)
                4'd0: model_enable = model_low[0];
                4'd1: model_s2 = {model_high, model_low};
                default: model_tps = {model_high[1:0], model_low};
              endcase
            end
          end
        endcase
      end

      // Byte on the ring now
      since_release++;
      if (since_release <= 3) begin
        position = -1;
      end else if (ring_in_valid && !model_last_valid) begin
        position = 0;
      end else if (ring_in_valid && position >= 0 && position < 3) begin
        position++;
      end else begin
        position = -1;
      end
      pending_frame = position >= 0;
      pending_position = position;
      pending_data = ring_in_data;
      model_last_valid = ring_in_valid;
    end
  end

  // Output bursts, for directed checks
  logic [7:0] burst [$];
  logic [7:0] bursts [$][$];

  always @(posedge ring_clk) begin
    if (!armed) begin
      burst = {};
    end else if (ring_out_valid) begin
      burst.push_back(ring_out_data);
    end else if (burst.size() != 0) begin
      bursts.push_back(burst);
      burst = {};
    end
  end

  // Stimulus
  task automatic idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic send(logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
  endtask

  task automatic frame(logic [7:0] command, logic [15:0] data);
    send(command);
    send(data[15:8]);
    send(data[7:0]);
    send(8'd0);
  endtask

  // The pin rises just after a rising edge, so the next byte sent lies in
  // the first cycle after the reset.
  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_pin_n = 1'b1;
  endtask

  function automatic logic [7:0] read_command(int node, int address);
    return {1'b0, 3'(node), 4'(address)};
  endfunction

  function automatic logic [7:0] write_command(int node, int address);
    return {1'b1, 3'(node), 4'(address)};
  endfunction

  // Directed check of the next output burst
  task automatic expect_burst(string name, logic [7:0] expected [$]);
    logic [7:0] got [$];
    idle(4);
    if (bursts.size() == 0) begin
      fail($sformatf("%s: no frame on ring_out", name));
      return;
    end
    got = bursts.pop_front();
    if (got != expected) begin
      fail($sformatf("%s: ring_out %p, expected %p", name, got, expected));
    end else begin
      checks++;
    end
  endtask

  task automatic expect_nothing(string name);
    idle(4);
    if (bursts.size() != 0) begin
      fail($sformatf("%s: unexpected frame %p", name, bursts[0]));
      bursts = {};
    end else begin
      checks++;
    end
  endtask

  task automatic read_check(int address, logic [15:0] value, logic [7:0] response);
    logic [7:0] command;
    command = read_command(0, address);
    frame(command, 16'h0000);
    expect_burst($sformatf("read %0d", address), '{command, value[15:8], value[7:0], response});
  endtask

  task automatic write_check(int address, logic [15:0] value, logic [7:0] response);
    logic [7:0] command;
    command = write_command(0, address);
    frame(command, value);
    expect_burst($sformatf("write %0d", address), '{command, value[15:8], value[7:0], response});
  endtask

  // Random traffic: bursts of 1 to 9 bytes, gaps of 0 to 3 cycles, some resets
  task automatic random_traffic(int bursts_to_send);
    for (int n = 0; n < bursts_to_send; n++) begin
      int length;
      int choice;
      logic [7:0] command;
      choice = $urandom_range(0, 99);
      length = choice < 70 ? 4 : $urandom_range(1, 9);
      command = {1'($urandom), ($urandom_range(0, 3) == 0) ? 3'($urandom) : 3'd0, 4'($urandom)};
      if ($urandom_range(0, 1) == 0) begin
        command[3] = 1'b0;
      end
      for (int k = 0; k < length; k++) begin
        send(k == 0 ? command : 8'($urandom));
      end
      if ($urandom_range(0, 199) == 0) begin
        ring_reset($urandom_range(1, 4));
      end
      idle($urandom_range(0, 3));
    end
    bursts = {};
  endtask

  initial begin
    logic [15:0] value;

    // Power-up reset
    #1;
    ring_rst_pin_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    idle(3);

    // Reset values of every register
    read_check(0, 16'h0000, 8'h01);
    read_check(1, 16'h0000, 8'h01);
    read_check(2, 16'h0258, 8'h01);
    for (int address = 3; address < 8; address++) begin
      read_check(address, 16'h0000, 8'h01);
    end
    for (int address = 8; address < 16; address++) begin
      read_check(address, 16'h0000, 8'h03);
    end

    // Writes and reads of every register
    mirror_status = 2'b10;
    mirror_tone_count = 16'h1234;
    mirror_frame_errors = 16'h5678;
    mirror_pivot_floors = 16'h9abc;
    mirror_slot_errors = 16'hdef0;
    write_check(0, 16'hfffe, 8'h01);
    read_check(0, 16'h0000, 8'h01);
    write_check(0, 16'h8001, 8'h01);
    read_check(0, 16'h0001, 8'h01);
    write_check(1, 16'h0190, 8'h01);
    read_check(1, 16'h0190, 8'h01);
    write_check(2, 16'hffff, 8'h01);
    read_check(2, 16'h03ff, 8'h01);
    write_check(2, 16'h012c, 8'h01);
    read_check(2, 16'h012c, 8'h01);
    for (int address = 3; address < 16; address++) begin
      write_check(address, 16'ha5a5, 8'h03);
    end
    read_check(1, 16'h0190, 8'h01);
    read_check(3, 16'h0002, 8'h01);
    read_check(4, 16'h1234, 8'h01);
    read_check(5, 16'h5678, 8'h01);
    read_check(6, 16'h9abc, 8'h01);
    read_check(7, 16'hdef0, 8'h01);
    for (int address = 8; address < 16; address++) begin
      read_check(address, 16'h0000, 8'h03);
    end

    // Frames for other nodes pass unchanged
    for (int node = 1; node < 8; node++) begin
      frame(write_command(node, 1), 16'h7777);
      expect_burst("other node write", '{write_command(node, 1), 8'h77, 8'h77, 8'h00});
      frame(read_command(node, 4), 16'h4321);
      expect_burst("other node read", '{read_command(node, 4), 8'h43, 8'h21, 8'h00});
    end
    read_check(1, 16'h0190, 8'h01);

    // Partial frames are forwarded as far as they came and write nothing
    send(write_command(0, 1));
    expect_burst("one byte", '{write_command(0, 1)});
    send(write_command(0, 1));
    send(8'h11);
    expect_burst("two bytes", '{write_command(0, 1), 8'h11});
    send(write_command(0, 1));
    send(8'h11);
    send(8'h22);
    expect_burst("three bytes", '{write_command(0, 1), 8'h11, 8'h22});
    read_check(1, 16'h0190, 8'h01);

    // Back to back, one idle cycle apart
    frame(write_command(0, 1), 16'h0401);
    idle(1);
    frame(read_command(0, 1), 16'h0000);
    idle(1);
    frame(read_command(2, 1), 16'hbeef);
    expect_burst("back to back 1", '{write_command(0, 1), 8'h04, 8'h01, 8'h01});
    expect_burst("back to back 2", '{read_command(0, 1), 8'h04, 8'h01, 8'h01});
    expect_burst("back to back 3", '{read_command(2, 1), 8'hbe, 8'hef, 8'h00});

    // No idle cycle: the second frame is dropped with the extra bytes
    frame(write_command(0, 1), 16'h0402);
    frame(write_command(0, 1), 16'h0403);
    expect_burst("eight bytes", '{write_command(0, 1), 8'h04, 8'h02, 8'h01});
    read_check(1, 16'h0402, 8'h01);

    // Mirror reads stay whole while the mirror changes every cycle
    mirror_moving = 1'b1;
    for (int n = 0; n < 200; n++) begin
      frame(read_command(0, 3 + n % 5), 16'h0000);
      idle($urandom_range(1, 2));
    end
    mirror_moving = 1'b0;
    idle(4);
    bursts = {};

    // A frame in the first cycle after reset is dropped
    write_check(1, 16'h0100, 8'h01);
    ring_reset(3);
    frame(write_command(0, 1), 16'h0555);
    expect_nothing("frame in cycle 1 after reset");
    read_check(1, 16'h0000, 8'h01);

    // So are frames that start in cycles 2 and 3
    for (int start = 2; start <= 3; start++) begin
      ring_reset(3);
      idle(start - 1);
      frame(write_command(0, 1), 16'h0666);
      expect_nothing($sformatf("frame in cycle %0d after reset", start));
      read_check(1, 16'h0000, 8'h01);
    end

    // After three idle cycles the frame is taken
    ring_reset(3);
    idle(3);
    frame(write_command(0, 1), 16'h0777);
    expect_burst("frame in cycle 4 after reset", '{write_command(0, 1), 8'h07, 8'h77, 8'h01});
    read_check(1, 16'h0777, 8'h01);

    // Reset in mid-frame, after each byte
    for (int cut = 1; cut <= 4; cut++) begin
      write_check(2, 16'h0100, 8'h01);
      send(write_command(0, 2));
      if (cut > 1) begin
        send(8'h00);
      end
      if (cut > 2) begin
        send(8'h77);
      end
      if (cut > 3) begin
        send(8'h00);
      end
      ring_reset(2);
      idle(3);
      bursts = {};
      read_check(2, 16'h0258, 8'h01);
    end

    // Random traffic with resets, checked by the model
    mirror_moving = 1'b1;
    random_traffic(6000);
    mirror_moving = 1'b0;
    idle(8);

    $display("ring node: %0d writes landed in the model", model_writes);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "nve_ring_node failed");
    end
    $finish;
  end

endmodule
