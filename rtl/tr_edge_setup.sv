// Edge setup: the edge values at the tile rectangle's origin, in two stages.
module tr_edge_setup
  import tr_pkg::*;
#(
  parameter int WIN_ROWS = 4,
  localparam int REMAINDER_BITS = remainder_bits(WIN_ROWS),
  localparam int ROW_COUNT_BITS = row_count_bits(WIN_ROWS),
  localparam int WINDOW_COUNT_BITS = window_count_bits(WIN_ROWS)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             load,
  input  descriptor_t                      tr_descriptor,
  input  logic [4:0]                       tr_window_columns_m1,
  input  logic [ROW_COUNT_BITS-1:0]        tr_window_rows_m1,
  input  logic [2:0]                       tr_last_columns_m1,
  input  logic [REMAINDER_BITS-1:0]        tr_last_rows_m1,
  output logic                             es1_free,

  output logic                             es1_valid,
  output logic [WINDOW_COUNT_BITS-1:0]     es1_window_count,

  input  logic                             w0_take,
  output logic                             es2_valid,
  output descriptor_t                      es2_descriptor,
  output logic [EDGES-1:0][VALUE_BITS-1:0] es2_origin_value,
  output logic [4:0]                       es2_window_columns_m1,
  output logic [ROW_COUNT_BITS-1:0]        es2_window_rows_m1,
  output logic [2:0]                       es2_last_columns_m1,
  output logic [REMAINDER_BITS-1:0]        es2_last_rows_m1,
  output logic [WINDOW_COUNT_BITS-1:0]     es2_window_count
);

  // The products a (tx0 + [a > 0]) + b (ty0 + [b > 0]) are reduced to a sum
  // and a carry word in the first stage and added in the second. The two low
  // bits of this tree's carry word are always 0 and are not stored. Every
  // operand is sign-extended, and the top two bits of the sum word leave the
  // tree as copies of one bit, so the top bit is not stored either.
  localparam int SAVE_BITS = VALUE_BITS;
  localparam int CARRY_LOW = 2;
  localparam int OPERANDS = 18;

  function automatic int operands_after(input int levels);
    int count;
    count = OPERANDS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (operands_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // HANDSHAKE
  logic es1_to_es2;

  assign es1_to_es2 = es1_valid & (~es2_valid | w0_take);
  assign es1_free = ~es1_valid | es1_to_es2;

  always_ff @(posedge clk) begin
    if (reset) begin
      es1_valid <= 1'b0;
      es2_valid <= 1'b0;
    end
    else begin
      es1_valid <= load | (es1_valid & ~es1_to_es2);
      es2_valid <= es1_to_es2 | (es2_valid & ~w0_take);
    end
  end

  // PARTIAL PRODUCTS
  logic [EDGES-1:0][SAVE_BITS-1:0]         save_sum;
  logic [EDGES-1:0][SAVE_BITS-1:CARRY_LOW] save_carry;

  for (genvar k = 0; k < EDGES; k++) begin : edge_product
    logic [SAVE_BITS-1:0] a_extended;
    logic [SAVE_BITS-1:0] b_extended;

    assign a_extended = SAVE_BITS'($signed(tr_descriptor.a[k]));
    assign b_extended = SAVE_BITS'($signed(tr_descriptor.b[k]));

    // CARRY-SAVE TREE
    for (genvar level = 0; level <= LEVELS; level++) begin : tree
      localparam int COUNT = operands_after(level);
      logic [COUNT-1:0][SAVE_BITS-1:0] operand;

      if (level == 0) begin : products
        for (genvar j = 0; j < 8; j++) begin : bit_product
          assign operand[j] = tr_descriptor.tx0[j] ? (a_extended << j) : '0;
          assign operand[8 + j] = tr_descriptor.ty0[j] ? (b_extended << j) : '0;
        end
        assign operand[16] = ($signed(tr_descriptor.a[k]) > 0) ? a_extended : '0;
        assign operand[17] = ($signed(tr_descriptor.b[k]) > 0) ? b_extended : '0;
      end
      else begin : compress
        localparam int ABOVE = operands_after(level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : adder
          logic [SAVE_BITS-1:0] x;
          logic [SAVE_BITS-1:0] y;
          logic [SAVE_BITS-1:0] z;

          assign x = tree[level - 1].operand[3 * g];
          assign y = tree[level - 1].operand[3 * g + 1];
          assign z = tree[level - 1].operand[3 * g + 2];
          assign operand[2 * g] = x ^ y ^ z;
          assign operand[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : pass
          assign operand[2 * GROUPS + rest] = tree[level - 1].operand[3 * GROUPS + rest];
        end
      end
    end

    assign save_sum[k] = tree[LEVELS].operand[0];
    assign save_carry[k] = tree[LEVELS].operand[1][SAVE_BITS-1:CARRY_LOW];
  end

  // FIRST STAGE
  descriptor_t                             es1_descriptor;
  logic [EDGES-1:0][SAVE_BITS-2:0]         es1_sum;
  logic [EDGES-1:0][SAVE_BITS-1:CARRY_LOW] es1_carry;
  logic [4:0]                              es1_window_columns_m1;
  logic [ROW_COUNT_BITS-1:0]               es1_window_rows_m1;
  logic [2:0]                              es1_last_columns_m1;
  logic [REMAINDER_BITS-1:0]               es1_last_rows_m1;
  logic                                    es1_clk;

  tr_clock_gate first_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (es1_clk)
  );

  always_ff @(posedge es1_clk) begin
    es1_descriptor <= tr_descriptor;
    for (int k = 0; k < EDGES; k++)
      es1_sum[k] <= save_sum[k][SAVE_BITS-2:0];
    es1_carry <= save_carry;
    es1_window_columns_m1 <= tr_window_columns_m1;
    es1_window_rows_m1 <= tr_window_rows_m1;
    es1_last_columns_m1 <= tr_last_columns_m1;
    es1_last_rows_m1 <= tr_last_rows_m1;
    es1_window_count <= (WINDOW_COUNT_BITS'(tr_window_columns_m1) + 1'b1) * (WINDOW_COUNT_BITS'(tr_window_rows_m1) + 1'b1);
  end

  // SECOND STAGE
  logic [EDGES-1:0][VALUE_BITS-1:0] origin_value;
  logic                             es2_clk;

  for (genvar k = 0; k < EDGES; k++) begin : edge_origin
    logic [VALUE_BITS-1:0] sum_scaled;
    logic [VALUE_BITS-1:0] carry_scaled;

    assign sum_scaled = es1_descriptor.tile_32 ? {es1_sum[k], 1'b0} : {es1_sum[k][SAVE_BITS-2], es1_sum[k]};
    assign carry_scaled = es1_descriptor.tile_32 ? {es1_carry[k][SAVE_BITS-2:CARRY_LOW], {(CARRY_LOW + 1){1'b0}}} : {es1_carry[k], {CARRY_LOW{1'b0}}};
    assign origin_value[k] = sum_scaled + carry_scaled + VALUE_BITS'($signed(es1_descriptor.c[k][23:4]));
  end

  tr_clock_gate second_gate (
    .clk         (clk),
    .enable      (es1_to_es2),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (es2_clk)
  );

  always_ff @(posedge es2_clk) begin
    es2_descriptor <= es1_descriptor;
    es2_origin_value <= origin_value;
    es2_window_columns_m1 <= es1_window_columns_m1;
    es2_window_rows_m1 <= es1_window_rows_m1;
    es2_last_columns_m1 <= es1_last_columns_m1;
    es2_last_rows_m1 <= es1_last_rows_m1;
    es2_window_count <= es1_window_count;
  end

endmodule
