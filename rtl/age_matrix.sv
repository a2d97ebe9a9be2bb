// Age matrix and oldest-two select

module age_matrix #(
  parameter int ENTRIES = 25
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0] write_select,
  input  logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] oldest,
  output logic [ENTRIES-1:0] second_oldest
);

  // counting tree of four-way nodes, three levels for up to 64 entries
  localparam int LEAVES = 64;
  localparam int GROUPS = LEAVES / 4;
  localparam int SUPERGROUPS = GROUPS / 4;

  // older[row][column] is set when entry column was written before entry row
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  // Matrix bits
  for (genvar row = 0; row < ENTRIES; row++) begin : gen_row
    for (genvar column = 0; column < ENTRIES; column++) begin : gen_column
      if (row == column) begin : gen_diagonal
        assign older[row][column] = 1'b0;
      end else begin : gen_bit
        logic older_bit;

        // Make a written entry younger than every valid entry
        always_ff @(posedge clk) begin
          if (write_select[row]) begin
            older_bit <= valid[column];
          end else if (write_select[column]) begin
            older_bit <= 1'b0;
          end
        end

        assign older[row][column] = older_bit;
      end
    end
  end

  // Combine four nodes into one, bit 0 at least one set, bit 1 at least two
  function automatic logic [1:0] combine_four(input logic [3:0] one, input logic [3:0] two);
    logic low_pair;
    logic high_pair;
    logic at_least_two;
    low_pair = one[0] | one[1];
    high_pair = one[2] | one[3];
    at_least_two = (|two) | (one[0] & one[1]) | (one[2] & one[3]) | (low_pair & high_pair);
    combine_four = {at_least_two, low_pair | high_pair};
  endfunction

  // Count set bits up to two
  function automatic logic [1:0] count_to_two(input logic [ENTRIES-1:0] bits);
    logic [LEAVES-1:0] leaf;
    logic [GROUPS-1:0] group_one;
    logic [GROUPS-1:0] group_two;
    logic [SUPERGROUPS-1:0] super_one;
    logic [SUPERGROUPS-1:0] super_two;
    leaf = LEAVES'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      {group_two[group], group_one[group]} = combine_four(leaf[4*group +: 4], 4'b0);
    end
    for (int supergroup = 0; supergroup < SUPERGROUPS; supergroup++) begin
      {super_two[supergroup], super_one[supergroup]} = combine_four(group_one[4*supergroup +: 4], group_two[4*supergroup +: 4]);
    end
    count_to_two = combine_four(super_one, super_two);
  endfunction

  // Oldest two eligible entries
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      logic [1:0] older_count;
      older_count = count_to_two(eligible & older[row]);
      oldest[row] = eligible[row] & ~older_count[0];
      second_oldest[row] = eligible[row] & older_count[0] & ~older_count[1];
    end
  end

endmodule
