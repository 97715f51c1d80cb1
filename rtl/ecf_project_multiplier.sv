// Radix-4 Booth multiplier that leaves its product as two carry-save rows.
module ecf_project_multiplier #(
  parameter int A_WIDTH = 16,                // multiplicand
  parameter int B_WIDTH = 16,                // recoded operand, even
  parameter int WIDTH = 35                   // the rows add to the product modulo 2^WIDTH
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic signed [B_WIDTH-1:0] multiplier,
  input  logic                      negate,
  output logic [WIDTH-1:0]          product_sum,
  output logic [WIDTH-1:0]          product_carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 2;          // partial products, negation bits, bias

  // Each partial product keeps its sign bit inverted, which makes it a positive
  // number 2^(ROW_WIDTH-1) too large. The bias row takes these offsets away.
  function automatic logic [WIDTH-1:0] bias_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [B_WIDTH:0]   recoded;
  logic [WIDTH-1:0]   negation_row;
  logic [WIDTH-1:0]   partial [ROWS];

  assign recoded = {multiplier, 1'b0};

  // PARTIAL PRODUCTS
  // Negating every digit negates the product, so a subtraction costs nothing here.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic                 low;
    logic                 middle;
    logic                 high;
    logic                 single;
    logic                 double;
    logic                 negative;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    assign low = recoded[2*digit];
    assign middle = recoded[2*digit+1];
    assign high = recoded[2*digit+2];
    assign single = middle ^ low;
    assign double = (high & ~middle & ~low) | (~high & middle & low);
    assign negative = high ^ negate;

    always_comb begin
      if (single) begin
        magnitude = {multiplicand[A_WIDTH-1], multiplicand};
      end else if (double) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign row = negative ? ~magnitude : magnitude;
    assign partial[digit] = WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * digit);
    assign negation_row[2*digit] = negative;
    assign negation_row[2*digit+1] = 1'b0;
  end

  assign negation_row[WIDTH-1:2*DIGITS] = '0;
  assign partial[DIGITS] = negation_row;
  assign partial[DIGITS+1] = bias_row();

  // CARRY-SAVE TREE
  // Each level turns every three rows into two.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows[row] = partial[row];
      end
    end else begin : g_next
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * PREVIOUS_GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row-PREVIOUS_GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  assign product_sum = g_level[LEVELS].rows[0];
  assign product_carry = g_level[LEVELS].rows[1];

endmodule
