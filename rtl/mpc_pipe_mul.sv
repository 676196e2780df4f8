// Signed multiplier in two pipeline stages, a carry-save partial-product tree and then the final addition.
module mpc_pipe_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  // Rows left after a number of 3:2 compression levels.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    for (int level = 0; level < ROWS; level++) begin
      if (rows_after(level) <= 2) begin
        return level;
      end
    end
    return ROWS;
  endfunction

  localparam int LEVELS = tree_levels();

  // PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Baugh-Wooley form: a bit that pairs one sign bit with a magnitude bit is inverted, and the last row adds
  // the constant 2^(WIDTH-1) + 2^(A_WIDTH-1) + 2^(B_WIDTH-1) that corrects the inversions. Each tree level
  // adds the rows in groups of three into a sum row and a carry row, and leftover rows pass through.
  logic [WIDTH-1:0] tree [ROWS];
  logic [WIDTH-1:0] level_rows [ROWS];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_comb begin
    for (int row = 0; row < B_WIDTH; row++) begin
      tree[row] = '0;
      for (int column = 0; column < A_WIDTH; column++) begin
        tree[row][row + column] = (a[column] & b[row]) ^ ((column == A_WIDTH - 1) != (row == B_WIDTH - 1));
      end
    end
    tree[B_WIDTH] = (WIDTH'(1) << (WIDTH - 1)) + (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1));

    for (int level = 0; level < LEVELS; level++) begin
      level_rows = tree;
      tree = '{default: '0};
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        tree[2 * group] = level_rows[3 * group] ^ level_rows[3 * group + 1] ^ level_rows[3 * group + 2];
        tree[2 * group + 1] = ((level_rows[3 * group] & level_rows[3 * group + 1])
                               | (level_rows[3 * group] & level_rows[3 * group + 2])
                               | (level_rows[3 * group + 1] & level_rows[3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < rows_after(level) % 3; rest++) begin
        tree[rows_after(level) / 3 * 2 + rest] = level_rows[rows_after(level) / 3 * 3 + rest];
      end
    end

    sum_row = tree[0];
    carry_row = tree[1];
  end

  // STAGE 1: SUM AND CARRY ROWS
  logic [WIDTH-1:0] sum_held;
  logic [WIDTH-1:0] carry_held;

  always_ff @(posedge clk) begin
    sum_held <= sum_row;
    carry_held <= carry_row;
  end

  // STAGE 2: FINAL ADDITION
  always_ff @(posedge clk) begin
    product <= $signed(sum_held + carry_held);
  end

endmodule
