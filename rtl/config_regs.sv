// Configuration registers

module config_regs
  import akita_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [DISPATCH_W-1:0]    cfg_write,
  input  logic                     enables_idle,
  // Bits 7:2 of each packet carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DISPATCH_W*16-1:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]               throttle,
  output logic [ISSUE_W-1:0]       port_enable,
  output logic [3:0]               steer_threshold,
  output logic [TILES-1:0]         tile_enable,
  output logic                     enables_pending
);

  logic       throttle_write;
  logic [2:0] throttle_value;
  logic       enable_write;
  logic [5:0] enable_value;
  logic       threshold_write;
  logic [3:0] threshold_value;
  logic       threshold_pending;
  logic [3:0] threshold_pending_value;
  logic             tile_enable_write;
  logic [TILES-1:0] tile_enable_value;
  logic [TILES-1:0] enables_pending_value;

  // Decode packets
  // Later slots overwrite earlier ones, so the highest legal slot wins.
  always_comb begin
    throttle_write = 1'b0;
    throttle_value = throttle;
    enable_write = 1'b0;
    enable_value = port_enable;
    threshold_write = 1'b0;
    threshold_value = steer_threshold;
    tile_enable_write = 1'b0;
    tile_enable_value = tile_enable;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      logic [1:0] register_select;
      logic [5:0] value;
      logic [TILES-1:0] enables;
      logic [3:0] enabled_tiles;
      register_select = cfg_data[16*slot +: 2];
      value = cfg_data[16*slot+8 +: 6];
      enables = cfg_data[16*slot+8 +: TILES];
      enabled_tiles = 4'd0;
      for (int tile = 0; tile < TILES; tile++) begin
        enabled_tiles = enabled_tiles + {3'd0, enables[tile]};
      end
      if (cfg_write[slot] && register_select == CFG_THROTTLE && value[2:0] != 3'd0 && value[2:0] != 3'd7) begin
        throttle_write = 1'b1;
        throttle_value = value[2:0];
      end
      if (cfg_write[slot] && register_select == CFG_PORT_ENABLE && value[2] && (value[0] || value[1]) && (value[4] || value[5])) begin
        enable_write = 1'b1;
        enable_value = value[5:0];
      end
      if (cfg_write[slot] && register_select == CFG_THRESHOLD && value[3:0] <= 4'd8) begin
        threshold_write = 1'b1;
        threshold_value = value[3:0];
      end
      if (cfg_write[slot] && register_select == CFG_TILE_ENABLE && enabled_tiles >= 4'd4) begin
        tile_enable_write = 1'b1;
        tile_enable_value = enables;
      end
    end
  end

  // Load throttle and enables at end of D1
  always_ff @(posedge clk) begin
    if (rst) begin
      throttle <= THROTTLE_RESET;
      port_enable <= PORT_ENABLE_RESET;
    end else begin
      if (throttle_write) begin
        throttle <= throttle_value;
      end
      if (enable_write) begin
        port_enable <= enable_value;
      end
    end
  end

  // Delay threshold one stage
  // The threshold loads at the end of D2 so that the packet's own group,
  // steered in D2, still sees the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_pending <= 1'b0;
      steer_threshold <= THRESHOLD_RESET;
    end else begin
      threshold_pending <= threshold_write;
      if (threshold_pending) begin
        steer_threshold <= threshold_pending_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (threshold_write) begin
      threshold_pending_value <= threshold_value;
    end
  end

  // Hold tile enables until dispatch is idle
  // A legal write waits at the end of D1 and holds disp_ready low. The new
  // enables load at the end of the first cycle with no group in D1 and none
  // accepted, so that every group counted with the old enables is steered
  // with them.
  always_ff @(posedge clk) begin
    if (rst) begin
      enables_pending <= 1'b0;
      tile_enable <= TILE_ENABLE_RESET;
    end else begin
      if (tile_enable_write) begin
        enables_pending <= 1'b1;
      end else if (enables_pending && enables_idle) begin
        enables_pending <= 1'b0;
        tile_enable <= enables_pending_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_enable_write) begin
      enables_pending_value <= tile_enable_value;
    end
  end

endmodule
