// Sequencer: slot pointers, unit starts, ring and store read arbitration
//
// Tones move through the slots in order. A committed tone is read from the
// ring as soon as the Gram array is ready, and a factored tone is loaded into
// the deflation array (factor word and H together) as soon as that is ready,
// with the two ring readers granted in turn. The s2 of each start of slot
// waits in a short queue keyed by slot, and the Gram side rebuilds the tone
// index from it, 0 where the queue head matches and one more otherwise.
module nve_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Input
  input  logic         tone_commit,
  input  logic         tone_sos,
  input  logic [15:0]  tone_s2,
  output logic [7:0]   wr_slot,
  output logic [8:0]   slots_used,
  output logic [2:0]   s2_queue_used,

  // Ring reads
  output logic         ring_rd_req,
  output logic [7:0]   ring_rd_slot,
  input  logic         ring_rd_grant,
  input  logic         ring_rd_valid,
  input  logic [383:0] ring_rd_data,

  // Gram array
  output logic         gram_in_valid,
  input  logic         gram_in_ready,
  output logic [15:0]  gram_in_s2,
  output logic [17:0]  gram_in_tag,

  // Factor store
  input  logic         store_valid,
  input  logic [7:0]   store_slot,
  output logic         store_rd_req,
  output logic [7:0]   store_rd_slot,
  input  logic         store_rd_grant,
  input  logic         store_rd_valid,

  // Deflation array
  output logic         deflate_in_valid,
  input  logic         deflate_in_ready,
  output logic [383:0] deflate_in_h,
  output logic [7:0]   deflate_in_slot,

  // Output
  input  logic         packet_done
);

  localparam int QueueDepth = 4;

  logic [8:0]  written;
  logic [8:0]  gram_pointer;
  logic [8:0]  factored;
  logic [8:0]  deflate_pointer;

  logic [7:0]  queue_slot [QueueDepth];
  logic [15:0] queue_s2 [QueueDepth];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_push;
  logic        queue_hit;

  logic        gram_active;
  logic        gram_requesting;
  logic        gram_start;
  logic        gram_hit;
  logic        gram_grant;
  logic [9:0]  gram_index;
  logic [15:0] gram_noise;
  logic [7:0]  gram_slot;
  logic [9:0]  next_index;
  logic [15:0] next_noise;

  logic        load_active;
  logic        load_start;
  logic        store_issued;
  logic        ring_issued;
  logic        store_ready;
  logic        h_ready;
  logic        deflate_wants;
  logic        deflate_grant;

  logic        prefer_deflate;
  logic        pick_deflate;
  logic [1:0]  owner_pipe;

  // Input side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 9'd0;
      slots_used <= 9'd0;
    end else begin
      written <= written + {8'd0, tone_commit};
      slots_used <= slots_used + {8'd0, tone_commit} - {8'd0, packet_done};
    end
  end

  assign wr_slot = written[7:0];

  // s2 queue
  assign queue_push = tone_commit & tone_sos;
  assign queue_hit = (s2_queue_used != 3'd0) & (queue_slot[queue_head] == gram_pointer[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      s2_queue_used <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (gram_grant & gram_hit) begin
        queue_head <= queue_head + 2'd1;
      end
      s2_queue_used <= s2_queue_used + {2'd0, queue_push} - {2'd0, gram_grant & gram_hit};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= written[7:0];
      queue_s2[queue_tail] <= tone_s2;
    end
  end

  // Ring read arbitration
  // Requests come from registers, one cycle after a unit is seen ready with
  // a tone waiting, which keeps the pointer compares out of the grant path.
  // The two readers take turns when both wait. A read never starts for a
  // unit that has one outstanding, so in_ready seen at the start still holds
  // when the data arrives two cycles after the grant.
  assign deflate_wants = load_active & ~ring_issued;
  assign pick_deflate = deflate_wants & (~gram_requesting | prefer_deflate);
  assign ring_rd_req = gram_requesting | deflate_wants;
  assign ring_rd_slot = pick_deflate ? deflate_pointer[7:0] : gram_pointer[7:0];
  assign gram_grant = ring_rd_grant & ~pick_deflate;
  assign deflate_grant = ring_rd_grant & pick_deflate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_deflate <= 1'b0;
      owner_pipe <= 2'b00;
    end else begin
      if (ring_rd_grant) begin
        prefer_deflate <= ~pick_deflate;
      end
      owner_pipe <= {owner_pipe[0], deflate_grant};
    end
  end

  // Gram start: tone index and s2
  // The queue head can only change by our own pop, and the entry of a
  // committed slot is already in the queue, so a hit found at the start still
  // holds at the grant.
  assign gram_start = ~gram_active & gram_in_ready & (gram_pointer != written);
  assign next_index = gram_hit ? 10'd0 : gram_index + 10'd1;
  assign next_noise = gram_hit ? queue_s2[queue_head] : gram_noise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_pointer <= 9'd0;
      gram_active <= 1'b0;
      gram_requesting <= 1'b0;
      gram_hit <= 1'b0;
      gram_index <= 10'd0;
      gram_noise <= 16'd0;
      gram_slot <= 8'd0;
    end else begin
      if (gram_start) begin
        gram_active <= 1'b1;
        gram_requesting <= 1'b1;
        gram_hit <= queue_hit;
      end else if (gram_grant) begin
        gram_requesting <= 1'b0;
        gram_pointer <= gram_pointer + 9'd1;
        gram_index <= next_index;
        gram_noise <= next_noise;
        gram_slot <= gram_pointer[7:0];
      end else if (gram_in_valid) begin
        gram_active <= 1'b0;
      end
    end
  end

  assign gram_in_valid = ring_rd_valid & ~owner_pipe[1];
  assign gram_in_s2 = gram_noise;
  assign gram_in_tag = {gram_index, gram_slot};

  // Factor store writes arrive in tone order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factored <= 9'd0;
    end else begin
      factored <= factored + {8'd0, store_valid};
    end
  end

  // Deflation load: factor word and H
  assign load_start = ~load_active & deflate_in_ready & (deflate_pointer != factored);
  assign store_rd_req = load_active & ~store_issued;
  assign store_rd_slot = deflate_pointer[7:0];
  assign deflate_in_valid = store_ready & h_ready;
  assign deflate_in_slot = deflate_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deflate_pointer <= 9'd0;
      load_active <= 1'b0;
      store_issued <= 1'b0;
      ring_issued <= 1'b0;
      store_ready <= 1'b0;
      h_ready <= 1'b0;
    end else if (deflate_in_valid) begin
      deflate_pointer <= deflate_pointer + 9'd1;
      load_active <= 1'b0;
      store_issued <= 1'b0;
      ring_issued <= 1'b0;
      store_ready <= 1'b0;
      h_ready <= 1'b0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
      end
      if (store_rd_grant) begin
        store_issued <= 1'b1;
      end
      if (deflate_grant) begin
        ring_issued <= 1'b1;
      end
      if (store_rd_valid) begin
        store_ready <= 1'b1;
      end
      if (ring_rd_valid & owner_pipe[1]) begin
        h_ready <= 1'b1;
      end
    end
  end

  // H for the deflation array, registered on its way east
  always_ff @(posedge clk) begin
    if (ring_rd_valid & owner_pipe[1]) begin
      deflate_in_h <= ring_rd_data;
    end
  end

  // Checks
  assert property (@(posedge clk) !store_valid || store_slot == factored[7:0]);
  assert property (@(posedge clk) !queue_push || s2_queue_used != 3'd4 || (gram_grant && gram_hit));
  assert property (@(posedge clk) !tone_commit || slots_used != 9'd256);
  assert property (@(posedge clk) !gram_in_valid || gram_in_ready);
  assert property (@(posedge clk) !deflate_in_valid || deflate_in_ready);

endmodule
