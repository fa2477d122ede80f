// GEM header correction

module ds_gem_hec (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [26:0] in_fields,
  input  logic [5:0]  in_s1,
  input  logic [5:0]  in_s3,
  input  logic        in_parity,

  output logic        out_valid,
  output logic [26:0] out_fields,
  output logic        out_fixed,
  output logic        out_bad
);

  // Tables over GF(64) with x^6 + x + 1, entry i at bits 6i (7i for SOLVE).
  // LOG gives the exponent of alpha, INV the inverse, and SOLVE a root y of
  // y^2 + y = c with bit 6 set when one exists.
  localparam logic [383:0] LOG_TABLE = 384'heb9ed456af1dae75b27aef4aa37b25cf55cfbd17e22d9f85e13a5c9b1b49da4d0e42160449bc088cd803687302181000;
  localparam logic [383:0] INV_TABLE = 384'h803437ebb224f1174a4a612aa4c787170bcd4f227855b0bf1add4b8943d760e8da9f3dbd656a2e734979b1faf1fa1040;
  localparam logic [447:0] SOLVE_TABLE = 448'h99db550d14a774b18bf44f91ad60d95a57091cb754f10af64b99bd40;

  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ ({5'd0, a} << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'b1000011 << (i - 6));
      end
    end
    return product[5:0];
  endfunction

  function automatic logic [5:0] gf_log(input logic [5:0] value);
    return LOG_TABLE[6*value +: 6];
  endfunction

  // Stage 1: cube of S1, its inverse and the second locator coefficient
  logic        stage1_valid;
  logic [26:0] stage1_fields;
  logic [5:0]  stage1_s1;
  logic [5:0]  stage1_inverse;
  logic [5:0]  stage1_sigma;
  logic        stage1_single;
  logic        stage1_parity;
  logic        stage1_s3_zero;
  logic        stage1_clk;
  logic [5:0]  s1_cube;

  assign s1_cube = gf_mul(gf_mul(in_s1, in_s1), in_s1);

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  gtc_clk_gate u_stage1_gate (
    .clk        (clk_ln),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      stage1_fields <= '0;
      stage1_s1 <= '0;
      stage1_inverse <= '0;
      stage1_sigma <= '0;
      stage1_single <= 1'b0;
      stage1_parity <= 1'b0;
      stage1_s3_zero <= 1'b0;
    end else begin
      stage1_fields <= in_fields;
      stage1_s1 <= in_s1;
      stage1_inverse <= INV_TABLE[6*in_s1 +: 6];
      stage1_sigma <= gf_mul(in_s3 ^ s1_cube, INV_TABLE[6*in_s1 +: 6]);
      stage1_single <= in_s3 == s1_cube;
      stage1_parity <= in_parity;
      stage1_s3_zero <= in_s3 == 6'd0;
    end
  end

  // Stage 2: solve the locator for two errors
  logic        stage2_valid;
  logic [26:0] stage2_fields;
  logic [5:0]  stage2_s1;
  logic [5:0]  stage2_locator1;
  logic [5:0]  stage2_locator2;
  logic        stage2_solved;
  logic        stage2_single;
  logic        stage2_parity;
  logic        stage2_s3_zero;
  logic        stage2_clk;
  logic [5:0]  quadratic;
  logic [6:0]  root;

  assign quadratic = gf_mul(stage1_sigma, gf_mul(stage1_inverse, stage1_inverse));
  assign root = SOLVE_TABLE[7*quadratic +: 7];

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  gtc_clk_gate u_stage2_gate (
    .clk        (clk_ln),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gclk       (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      stage2_fields <= '0;
      stage2_s1 <= '0;
      stage2_locator1 <= '0;
      stage2_locator2 <= '0;
      stage2_solved <= 1'b0;
      stage2_single <= 1'b0;
      stage2_parity <= 1'b0;
      stage2_s3_zero <= 1'b0;
    end else begin
      stage2_fields <= stage1_fields;
      stage2_s1 <= stage1_s1;
      stage2_locator1 <= gf_mul(stage1_s1, root[5:0]);
      stage2_locator2 <= gf_mul(stage1_s1, root[5:0]) ^ stage1_s1;
      stage2_solved <= root[6];
      stage2_single <= stage1_single;
      stage2_parity <= stage1_parity;
      stage2_s3_zero <= stage1_s3_zero;
    end
  end

  // Stage 3: map locators to bit positions and correct
  logic [5:0]  position1;
  logic [5:0]  position2;
  logic        double;
  logic [26:0] flips;
  logic        fixable;
  logic        changed;
  logic        out_clk;

  assign position1 = gf_log(stage2_single ? stage2_s1 : stage2_locator1);
  assign position2 = gf_log(stage2_locator2);

  // Position i is header bit i + 1, so field bit f sits at position f + 12
  always_comb begin
    fixable = 1'b0;
    changed = 1'b1;
    double = 1'b0;
    if (stage2_s1 == 6'd0) begin
      fixable = stage2_s3_zero;
      changed = stage2_parity;
    end else if (stage2_single) begin
      fixable = position1 <= 6'd38;
    end else begin
      double = 1'b1;
      fixable = stage2_solved && !stage2_parity && position1 <= 6'd38 && position2 <= 6'd38;
    end
    for (int field = 0; field < 27; field++) begin
      flips[field] = stage2_s1 != 6'd0
                  && (position1 == 6'(field + 12) || (double && position2 == 6'(field + 12)));
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      out_valid <= 1'b0;
      out_fixed <= 1'b0;
      out_bad <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      out_fixed <= stage2_valid && fixable && changed;
      out_bad <= stage2_valid && !fixable;
    end
  end

  gtc_clk_gate u_out_gate (
    .clk        (clk_ln),
    .enable     (stage2_valid),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      out_fields <= '0;
    end else begin
      out_fields <= stage2_fields ^ flips;
    end
  end

endmodule
