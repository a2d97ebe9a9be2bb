// Register ready table

module ready_table
  import akita_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [DISPATCH_W-1:0]           clear_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]     clear_tag,
  input  logic [WAKE_W-1:0]               wake_valid,
  input  logic [WAKE_W*TAG_W-1:0]         wake_tag,
  input  logic [2*DISPATCH_W*TAG_W-1:0]   read_tag,
  output logic [2*DISPATCH_W-1:0]         read_ready
);

  logic [REGS-1:0] ready;
  logic [REGS-1:0] set_hit;
  logic [REGS-1:0] clear_hit;

  // Decode wakeup tags
  always_comb begin
    set_hit = '0;
    for (int bus = 0; bus < WAKE_W; bus++) begin
      if (wake_valid[bus]) begin
        set_hit[wake_tag[TAG_W*bus +: TAG_W]] = 1'b1;
      end
    end
  end

  // Decode dispatched destinations
  always_comb begin
    clear_hit = '0;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      if (clear_valid[slot]) begin
        clear_hit[clear_tag[TAG_W*slot +: TAG_W]] = 1'b1;
      end
    end
  end

  // Update ready bits
  // A clear wins over a set in the same cycle because the set belongs to the
  // register's previous producer.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '1;
    end else begin
      ready <= (ready | set_hit) & ~clear_hit;
    end
  end

  // Read ports
  always_comb begin
    for (int port = 0; port < 2 * DISPATCH_W; port++) begin
      read_ready[port] = ready[read_tag[TAG_W*port +: TAG_W]];
    end
  end

endmodule
