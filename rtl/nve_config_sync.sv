// Configuration and status crossings between ring_clk and core_clk, and the
// status counters
//
// Each direction is a four-phase handshake that runs all the time. The sender
// loads its bundle register whenever a handshake starts and holds it until
// the next one, and the receiver takes the whole bundle on the synchronized
// rise of the request. Both ends of both handshakes are reset by the ring
// reset only, so a core reset never disturbs them, and a ring reset clears
// both ends at once.
module nve_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cfg_enable_ring,
  input  logic [15:0] cfg_s2_ring,
  input  logic [9:0]  cfg_tps_ring,
  output logic [1:0]  mirror_status,
  output logic [15:0] mirror_tone_count,
  output logic [15:0] mirror_frame_errors,
  output logic [15:0] mirror_pivot_floors,
  output logic [15:0] mirror_slot_errors,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_core,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [15:0] cfg_s2,
  output logic [9:0]  cfg_tps,
  input  logic        ev_packet,
  input  logic        ev_frame_error,
  input  logic        ev_slot_error,
  input  logic [2:0]  factor_floors,
  input  logic        factor_floors_valid,
  input  logic        deflate_floor,
  input  logic        in_sync
);

  localparam int ConfigWidth = 27;
  localparam int StatusWidth = 66;

  logic                   ring_rst_n_core;
  logic                   enable_rst_n;

  logic                   config_request;
  logic                   config_acknowledge_ring;
  logic [ConfigWidth-1:0] config_bundle;
  logic                   config_request_core;
  logic                   config_acknowledge;
  logic                   config_blocked;
  logic                   config_capture;

  logic [15:0]            tone_count;
  logic [15:0]            frame_errors;
  logic [15:0]            pivot_floors;
  logic [15:0]            slot_errors;
  logic [2:0]             floor_increment;
  logic [16:0]            floor_sum;

  logic                   status_request;
  logic                   status_acknowledge_core;
  logic [StatusWidth-1:0] status_bundle;
  logic                   status_request_ring;
  logic                   status_acknowledge;

  assign ring_rst_n_core = ~ring_reset_core;
  assign enable_rst_n = rst_n & ring_rst_n_core;

  // Configuration, ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= ~config_acknowledge_ring;
    end
  end

  // The bundle registers have no reset. A reset would change them under a
  // request that the other side may already be acting on.
  always_ff @(posedge ring_clk) begin
    if (!config_request && !config_acknowledge_ring) begin
      config_bundle <= {cfg_enable_ring, cfg_s2_ring, cfg_tps_ring};
    end
  end

  nve_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  // Configuration, core side
  nve_sync #(.WIDTH(1)) u_config_request_sync (
    .clk   (clk),
    .rst_n (ring_rst_n_core),
    .d     (config_request),
    .q     (config_request_core)
  );

  // After a ring reset the first handshake is let through uncaptured, and
  // capture resumes with the one after it.
  always_ff @(posedge clk or negedge ring_rst_n_core) begin
    if (!ring_rst_n_core) begin
      config_acknowledge <= 1'b0;
      config_blocked <= 1'b1;
    end else begin
      config_acknowledge <= config_request_core;
      if (config_acknowledge && !config_request_core) begin
        config_blocked <= 1'b0;
      end
    end
  end

  assign config_capture = config_request_core & ~config_acknowledge & ~config_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_s2 <= 16'd0;
      cfg_tps <= 10'd0;
    end else if (config_capture) begin
      cfg_valid <= 1'b1;
      cfg_s2 <= config_bundle[25:10];
      cfg_tps <= config_bundle[9:0];
    end
  end

  // Cleared by either reset
  // The ring reset clears it without waiting for core_clk, so its fall is
  // asynchronous to the registers in nve_axis_in that sample it.
  always_ff @(posedge clk or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      cfg_enable <= 1'b0;
    end else if (config_capture) begin
      cfg_enable <= config_bundle[26];
    end
  end

  // Status counters
  assign floor_increment = (factor_floors_valid ? factor_floors : 3'd0) + {2'd0, deflate_floor};
  assign floor_sum = {1'b0, pivot_floors} + {14'd0, floor_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= 16'd0;
      frame_errors <= 16'd0;
      pivot_floors <= 16'd0;
      slot_errors <= 16'd0;
    end else begin
      if (ev_packet) begin
        tone_count <= tone_count + 16'd1;
      end
      if (ev_frame_error && frame_errors != 16'hffff) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (ev_slot_error && slot_errors != 16'hffff) begin
        slot_errors <= slot_errors + 16'd1;
      end
      pivot_floors <= floor_sum[16] ? 16'hffff : floor_sum[15:0];
    end
  end

  // Status, core side
  always_ff @(posedge clk or negedge ring_rst_n_core) begin
    if (!ring_rst_n_core) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_core;
    end
  end

  // A core reset that asserts right at a load can leave a mix of old and
  // cleared counts in that one bundle. The next handshake carries the
  // cleared counts.
  always_ff @(posedge clk) begin
    if (!status_request && !status_acknowledge_core) begin
      status_bundle <= {in_sync, cfg_enable, tone_count, frame_errors, pivot_floors, slot_errors};
    end
  end

  nve_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (ring_rst_n_core),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  // Status, ring side
  nve_sync #(.WIDTH(1)) u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      mirror_status <= 2'd0;
      mirror_tone_count <= 16'd0;
      mirror_frame_errors <= 16'd0;
      mirror_pivot_floors <= 16'd0;
      mirror_slot_errors <= 16'd0;
    end else begin
      status_acknowledge <= status_request_ring;
      if (status_request_ring && !status_acknowledge) begin
        mirror_status <= status_bundle[65:64];
        mirror_tone_count <= status_bundle[63:48];
        mirror_frame_errors <= status_bundle[47:32];
        mirror_pivot_floors <= status_bundle[31:16];
        mirror_slot_errors <= status_bundle[15:0];
      end
    end
  end

  // Bundle loads only between handshakes
  // No disable iff, because the rule holds through a ring reset as well.
  assert property (@(posedge ring_clk) config_request || config_acknowledge_ring |=> $stable(config_bundle));

  // Bundle steady while the core may capture it
  // Disabled by the core reset only. The ring reset clears the core side
  // itself, and disabling on it would hide a core side that misses it.
  assert property (@(posedge clk) disable iff (!rst_n)
                   config_request_core && !config_blocked |-> $stable(config_bundle));

endmodule
