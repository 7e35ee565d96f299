// Configuration and status crossings between ring_clk and core_clk, and the
// status counters
//
// Each direction is a four-phase handshake that runs all the time. The sender
// loads its bundle register before it raises the request and holds it until
// the next handshake, and the receiver takes the whole bundle on the
// synchronized rise of the request. The ring end of each handshake is reset
// by the ring reset. The core end sees the ring reset only as a level
// synchronized to clk and is cleared from it at clk edges, and the core
// reset does not touch it.
module nve_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cfg_enable_next,
  input  logic [15:0] cfg_s2_next,
  input  logic [9:0]  cfg_tps_next,
  output logic [1:0]  mirror_status,
  output logic [15:0] mirror_tone_count,
  output logic [15:0] mirror_frame_errors,
  output logic [15:0] mirror_pivot_floors,
  output logic [15:0] mirror_slot_errors,

  input  logic        clk,
  input  logic        rst_n,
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
  logic                   rst_n_synced;

  logic                   config_running;
  logic                   config_load;
  logic                   config_launch;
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

  logic                   status_idle;
  logic [1:0]             status_wait;
  logic                   status_request;
  logic                   status_acknowledge_core;
  logic [StatusWidth-1:0] status_bundle;
  logic                   status_request_ring;
  logic                   status_acknowledge;

  // Resets as levels in the core
  // Neither synchronizer has a reset of its own, so no reset edge reaches a
  // core register that keeps running. Both inputs are already bypassed to
  // their pins in scan mode.
  nve_sync #(.WIDTH(1)) u_ring_reset_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_n_core)
  );

  nve_sync #(.WIDTH(1)) u_core_reset_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_n_synced)
  );

  // Configuration, ring side
  // The bundle loads at the edge where the launch register rises, and the
  // request rises one edge later. A ring reset at the load edge then leaves
  // no request, and one at the request edge finds a bundle that settled a
  // cycle earlier. The load is held off in the reset and for the first
  // handshake after it, so the bundle stays put while the core has not yet
  // seen the reset and may still capture. The core lets that first
  // handshake pass uncaptured.
  assign config_load = config_running & ~config_request & ~config_acknowledge_ring & ~config_launch;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_running <= 1'b0;
      config_launch <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_running <= 1'b1;
      config_launch <= ~config_request & ~config_acknowledge_ring & ~config_launch;
      config_request <= config_launch | (config_request & ~config_acknowledge_ring);
    end
  end

  // The bundle registers have no reset. A reset would change them under a
  // request that the other side may already be acting on.
  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_bundle <= {cfg_enable_next, cfg_s2_next, cfg_tps_next};
    end
  end

  nve_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  // Configuration, core side
  // The request is low throughout a ring reset, so its synchronizer empties
  // without a reset.
  nve_sync #(.WIDTH(1)) u_config_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_request),
    .q     (config_request_core)
  );

  // After a ring reset the first handshake is let through uncaptured, and
  // capture resumes with the one after it.
  always_ff @(posedge clk) begin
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

  assign config_capture = config_request_core & ~config_acknowledge & ~config_blocked & ring_rst_n_core;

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

  // Cleared by either reset, by the ring reset at a clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (!ring_rst_n_core) begin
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
  // The core reset clears the counters at once, so a bundle loaded at the
  // edge where it asserts can hold a mix of old and cleared counts. The
  // bundle is therefore loaded three cycles before the request rises, and the
  // request rises only if the synchronized core reset stayed inactive through
  // them. It is active by then whenever the reset asserted at the load, and
  // the bundle is loaded again once the reset has ended.
  assign status_idle = ~status_request & ~status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (!ring_rst_n_core) begin
      status_request <= 1'b0;
      status_wait <= 2'd0;
    end else if (status_idle && rst_n_synced) begin
      status_request <= status_wait == 2'd3;
      status_wait <= status_wait + 2'd1;
    end else begin
      status_request <= status_request & ~status_acknowledge_core;
      status_wait <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_idle && status_wait == 2'd0) begin
      status_bundle <= {in_sync, cfg_enable, tone_count, frame_errors, pivot_floors, slot_errors};
    end
  end

  // The acknowledge is low throughout a ring reset, so its synchronizer
  // empties without a reset.
  nve_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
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
  // Disabled in the ring reset, which holds config_running at zero, so the
  // bundle cannot load in it. A simulator that starts that register at one
  // clears it only at the first ring_clk edge in reset.
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                   config_request || config_acknowledge_ring |=> $stable(config_bundle));

  // Bundle steady while the core may capture it
  // Disabled by the core reset only, for the unknown state at power-up. The
  // core sees a ring reset two or three cycles late and may capture until
  // then, so the check stays on through a ring reset.
  assert property (@(posedge clk) disable iff (!rst_n)
                   config_request_core && !config_blocked |-> $stable(config_bundle));

  // Bundle steady at the edge where the request rises
  // A ring reset at that edge cuts the request short while the bundle flops
  // are still sampling, and the core may catch the runt.
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                   $rose(config_request) |-> $stable(config_bundle));

  // Status bundle loads only between handshakes
  assert property (@(posedge clk) status_request || status_acknowledge_core |=> $stable(status_bundle));

endmodule
