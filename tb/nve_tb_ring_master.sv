// Register ring master: sends frames and ring resets, checks the frames that come back
module nve_tb_ring_master
  import nve_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int KIND_FRAME = 0;
  localparam int KIND_RESET = 1;

  typedef struct packed {
    int          id;
    int          kind;
    logic [63:0] bytes;             // byte i in bits 8i+7 to 8i
    int          length;
    int          idle_before;
    int          reset_after;       // frame: ring reset once this many bytes are taken, 0 for none
    int          reset_cycles;
    bit          frame_at_release;  // reset: bytes start in the first cycle after release
  } request_t;

  typedef struct packed {
    int          id;
    int          first_edge;        // edge at which the node took byte 0
    int          length;
    logic [31:0] expected;          // byte 0 in bits 31:24
    logic [31:0] mask;
  } outstanding_t;

  request_t     requests[$];
  outstanding_t outstanding[$];
  logic [31:0]  result[int];
  bit           finished[int];
  logic [7:0]   run[$];

  int next_id = 1;
  int edge_count = 0;
  int last_busy_edge = -100;
  int run_edge = 0;
  int errors = 0;
  int frames_checked = 0;
  int cut_frames_checked = 0;
  int release_edge = 0;
  int last_start_edge = 0;
  realtime reset_time = 0.0;
  realtime release_time = 0.0;
  realtime last_end_time = 0.0;
  int resets = 0;
  bit busy = 1'b0;

  // Register model, reset values
  logic [15:0] control = 16'h0000;
  logic [15:0] noise_var = 16'h0000;
  logic [15:0] tones_per_slot = 16'h0258;

  // The reset falls just after time zero, so that it acts on every flop
  initial begin
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #1 ring_rst_n <= 1'b0;
  end

  // Counted on the falling edge, so that every reader at a rising edge sees
  // the same number whatever the order of processes.
  always @(negedge ring_clk) edge_count++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ring: %s", $time, text);
  endfunction

  // Requests
  function automatic int submit(request_t request);
    request.id = next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  function automatic int post_bytes(logic [63:0] bytes, int length, int idle_before = 1);
    request_t request = '0;
    request.kind = KIND_FRAME;
    request.bytes = bytes;
    request.length = length;
    request.idle_before = idle_before;
    return submit(request);
  endfunction

  function automatic logic [63:0] frame_bytes(bit write, logic [2:0] node, logic [3:0] register,
                                              logic [15:0] data, logic [7:0] response = 8'h00);
    return {32'h0, response, data[7:0], data[15:8], write, node, register};
  endfunction

  function automatic int post(bit write, logic [2:0] node, logic [3:0] register,
                              logic [15:0] data, logic [7:0] response = 8'h00, int idle_before = 1);
    return post_bytes(frame_bytes(write, node, register, data, response), 4, idle_before);
  endfunction

  function automatic int post_reset(int cycles, bit frame_at_release = 1'b0, logic [63:0] bytes = '0);
    request_t request = '0;
    request.kind = KIND_RESET;
    request.reset_cycles = cycles;
    request.frame_at_release = frame_at_release;
    request.bytes = bytes;
    request.length = frame_at_release ? 4 : 0;
    return submit(request);
  endfunction

  function automatic int post_reset_mid_frame(logic [63:0] bytes, int after, int cycles);
    request_t request = '0;
    request.kind = KIND_FRAME;
    request.bytes = bytes;
    request.length = 4;
    request.idle_before = 1;
    request.reset_after = after;
    request.reset_cycles = cycles;
    return submit(request);
  endfunction

  task automatic wait_done(int id);
    while (!finished.exists(id)) @(posedge ring_clk);
  endtask

  task automatic wait_idle();
    while (requests.size() > 0 || busy || outstanding.size() > 0) @(posedge ring_clk);
  endtask

  task automatic write_register(logic [3:0] register, logic [15:0] data);
    wait_done(post(1'b1, 3'd0, register, data));
  endtask

  task automatic read_register(logic [3:0] register, output logic [15:0] data);
    int id = post(1'b0, 3'd0, register, 16'h0000);
    wait_done(id);
    data = result[id][23:8];
  endtask

  // What comes back, from the register model, which a complete frame updates.
  // A cut frame comes back as it was sent and changes nothing, though the
  // data bytes of a cut read may already carry the register.
  function automatic void expect_frame(logic [63:0] bytes, int length, ref outstanding_t entry);
    logic [7:0]  command = bytes[7:0];
    logic [15:0] data = {bytes[15:8], bytes[23:16]};
    logic [3:0]  register = command[3:0];
    entry.length = length > 4 ? 4 : length;
    entry.expected = {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]};
    entry.mask = length >= 4 ? '1 : ~(32'hffff_ffff >> (8 * length));
    if (command[6:4] != 3'd0) return;
    if (length < 4) begin
      if (!command[7]) entry.mask[23:8] = '0;
      return;
    end
    if (command[7]) begin
      entry.expected[7:0] = register <= TONES_PER_SLOT ? 8'h01 : 8'h03;
      case (register)
        CONTROL:        control = {15'h0000, data[0]};
        NOISE_VAR:      noise_var = data;
        TONES_PER_SLOT: tones_per_slot = {6'h00, data[9:0]};
        default: ;
      endcase
    end else begin
      case (register)
        CONTROL:        entry.expected[23:0] = {control, 8'h01};
        NOISE_VAR:      entry.expected[23:0] = {noise_var, 8'h01};
        TONES_PER_SLOT: entry.expected[23:0] = {tones_per_slot, 8'h01};
        STATUS, TONE_COUNT, FRAME_ERRORS, PIVOT_FLOORS, SLOT_ERRORS: begin
          entry.expected[23:0] = 24'h000001;
          entry.mask[23:8] = '0;
        end
        default:        entry.expected[23:0] = 24'h000003;
      endcase
    end
  endfunction

  function automatic void reset_model();
    control = 16'h0000;
    noise_var = 16'h0000;
    tones_per_slot = 16'h0258;
    foreach (outstanding[i]) begin
      result[outstanding[i].id] = '0;
      finished[outstanding[i].id] = 1'b1;
    end
    outstanding.delete();
  endfunction

  // Sender
  // Bytes change 1 ns after the rising edge. Driven at the edge itself, from
  // a process that waits on it, Verilator lets the node take them at once.
  task automatic step();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic drive_idle();
    ring_in_valid <= 1'b0;
    ring_in_data <= random_word() % 256;
  endtask

  // The reset pin is driven with nonblocking assignments. Written blocking
  // from a process that resumes after a delay, Verilator let the design see
  // it only at the next ring_clk edge.
  task automatic assert_reset();
    ring_rst_n <= 1'b0;
    reset_time = $realtime;
    ring_in_valid <= 1'b0;
    resets++;
    reset_model();
  endtask

  // Release between edges, so that the next edge is the first after reset.
  // last_busy_edge then makes a following frame wait out three idle cycles.
  task automatic release_reset(request_t request);
    step();
    release_edge = edge_count + 1;
    if (request.frame_at_release) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request.bytes[7:0];
      @(negedge ring_clk);
      ring_rst_n <= 1'b1;
      release_time = $realtime;
      for (int i = 1; i < request.length; i++) begin
        step();
        ring_in_data <= request.bytes[8*i +: 8];
      end
      step();
      drive_idle();
      last_busy_edge = edge_count;
    end else begin
      last_busy_edge = edge_count + 2;
      @(negedge ring_clk);
      ring_rst_n <= 1'b1;
      release_time = $realtime;
    end
  endtask

  // A ring reset at the caller's own time rather than the sender's. The
  // caller must see the sender idle first, because nothing here waits for
  // a frame to end.
  task automatic reset_now(int cycles, bit frame_at_release = 1'b0, logic [63:0] bytes = '0);
    request_t request = '0;
    request.frame_at_release = frame_at_release;
    request.bytes = bytes;
    request.length = frame_at_release ? 4 : 0;
    busy = 1'b1;
    assert_reset();
    repeat (cycles) @(posedge ring_clk);
    release_reset(request);
    busy = 1'b0;
  endtask

  task automatic send_frame(request_t request);
    outstanding_t entry;
    int           idle = request.idle_before < 1 ? 1 : request.idle_before;
    while (edge_count - last_busy_edge < idle) begin
      drive_idle();
      step();
    end
    entry.id = request.id;
    entry.first_edge = edge_count + 1;
    last_start_edge = entry.first_edge;
    if (request.reset_after == 0) begin
      expect_frame(request.bytes, request.length, entry);
      outstanding.push_back(entry);
    end
    for (int i = 0; i < request.length; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request.bytes[8*i +: 8];
      last_busy_edge = edge_count + 1;
      if (request.reset_after > 0 && request.reset_after == i) begin
        #(random_range(4, 30));
        assert_reset();
        repeat (request.reset_cycles) @(posedge ring_clk);
        release_reset(request_t'(0));
        finished[request.id] = 1'b1;
        result[request.id] = '0;
        return;
      end
      step();
    end
    last_end_time = $realtime - 1.0;
    drive_idle();
  endtask

  initial begin : sender
    request_t request;
    forever begin
      step();
      // reset_now drives the port itself while it runs
      if (requests.size() == 0) begin
        if (!busy) drive_idle();
        continue;
      end
      busy = 1'b1;
      request = requests.pop_front();
      if (request.kind == KIND_RESET) begin
        #(random_range(4, 30));
        assert_reset();
        repeat (request.reset_cycles) @(posedge ring_clk);
        release_reset(request);
        finished[request.id] = 1'b1;
        result[request.id] = '0;
      end else begin
        send_frame(request);
      end
      busy = 1'b0;
    end
  end

  // Monitor of returned frames
  task automatic lose_front();
    fail($sformatf("frame %0d (%h) never came back", outstanding[0].id, outstanding[0].expected));
    finished[outstanding[0].id] = 1'b1;
    result[outstanding[0].id] = '0;
    void'(outstanding.pop_front());
  endtask

  task automatic finish_run();
    logic [31:0]  got = '0;
    outstanding_t entry;
    while (outstanding.size() > 0 && run_edge > outstanding[0].first_edge + 2) lose_front();
    foreach (run[i]) if (i < 4) got[31 - 8*i -: 8] = run[i];
    if (outstanding.size() == 0) begin
      fail($sformatf("unexpected %0d-byte run %h on ring_out", run.size(), got));
      return;
    end
    entry = outstanding.pop_front();
    if (run.size() != entry.length) begin
      fail($sformatf("frame %0d came back with %0d bytes, expected %0d", entry.id, run.size(), entry.length));
    end else if (((got ^ entry.expected) & entry.mask) != 0) begin
      fail($sformatf("frame %0d came back as %h, expected %h", entry.id, got, entry.expected));
    end
    if (run_edge != entry.first_edge + 2) begin
      fail($sformatf("frame %0d came back after %0d cycles, expected 2", entry.id, run_edge - entry.first_edge));
    end
    if (entry.length == 4) frames_checked++;
    else cut_frames_checked++;
    result[entry.id] = got;
    finished[entry.id] = 1'b1;
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_valid) fail("ring_out_valid high in ring reset");
      run.delete();
    end else if (ring_out_valid) begin
      if (run.size() == 0) run_edge = edge_count;
      run.push_back(ring_out_data);
    end else begin
      if (run.size() > 0) finish_run();
      run.delete();
      if (outstanding.size() > 0 && edge_count > outstanding[0].first_edge + 8) lose_front();
    end
  end

endmodule
