// Reset and flush control

module flush_control
  import akita_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush_valid,
  input  logic [AGE_W-1:0]         flush_age,
  output logic                     rst,
  output logic                     settle,
  output logic                     inputs_live,
  output logic [TILES-1:0]         tile_rst_n,
  output logic                     flush_filter,
  output logic [AGE_W-1:0]         flush_filter_age,
  output logic                     flush_hold_next,
  output logic                     flush_next_filter,
  output logic                     flush_next_from_pin,
  output logic [AGE_W-1:0]         flush_pin_age,
  output logic [TILES-1:0]         fl_valid,
  output logic [TILES*AGE_W-1:0]   fl_age
);

  logic [1:0] settle_left;
  logic [1:0] window_left;
  logic       flush_take;
  logic       flush_new;
  logic       keep_age;
  logic [ARMS-1:0]       arm_rst_n;
  logic [ARMS-1:0]       arm_fl_valid;
  logic [ARMS*AGE_W-1:0] arm_fl_age;

  // Reset registers
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    arm_rst_n <= {ARMS{rst_n}};
  end

  // Settle window
  // Settle stays high for three cycles after rst so that the tiles, which
  // register their reset again, are cleared before inputs are taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b1;
      settle_left <= 2'd3;
    end else begin
      settle <= settle_left != 2'd0;
      if (settle_left != 2'd0) begin
        settle_left <= settle_left - 2'd1;
      end
    end
  end

  assign inputs_live = rst_n & ~settle;

  // Take the flush pins
  assign flush_take = flush_valid & inputs_live;

  // Keep the older age on overlap
  assign keep_age = flush_filter & age_older(flush_filter_age, flush_age);

  // Window of the next cycle
  // The units that hold candidates and queue entries compare their ages with it a cycle early, which keeps the
  // age compare out of the issue decision.
  assign flush_next_filter = ~rst & (flush_take | (window_left != 2'd0));
  assign flush_next_from_pin = flush_take & ~keep_age;
  assign flush_pin_age = flush_age;

  // Flush window of three cycles
  always_ff @(posedge clk) begin
    flush_filter <= flush_next_filter;
    if (rst) begin
      window_left <= 2'd0;
      flush_new <= 1'b0;
    end else begin
      flush_new <= flush_take;
      if (flush_take) begin
        window_left <= 2'd2;
      end else if (window_left != 2'd0) begin
        window_left <= window_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_next_from_pin) begin
      flush_filter_age <= flush_age;
    end
  end

  // Hold dispatch during the window
  assign flush_hold_next = flush_take | (flush_filter & (window_left != 2'd0));

  // Tile flush copies, one for each arm
  always_ff @(posedge clk) begin
    arm_fl_valid <= {ARMS{flush_new & ~rst}};
  end

  always_ff @(posedge clk) begin
    if (flush_new) begin
      arm_fl_age <= {ARMS{flush_filter_age}};
    end
  end

  // Share each arm's copies among its tiles
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_rst_n[t] = arm_rst_n[tile_arm(t)];
      fl_valid[t] = arm_fl_valid[tile_arm(t)];
      fl_age[AGE_W*t +: AGE_W] = arm_fl_age[AGE_W*tile_arm(t) +: AGE_W];
    end
  end

endmodule
