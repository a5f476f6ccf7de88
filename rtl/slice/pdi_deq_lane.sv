// One dequantize lane: position = anchor + scale * float(code), and the
// normal component scaled by 2^-11, both with a fixed latency of five cycles
// and no stall. Stage 1 converts the code, stages 2 and 3 multiply and stages
// 4 and 5 add. An error is turned into a NaN scale at stage 1, which the
// multiplier and the adder carry through to the quiet NaN. The normal waits
// as an integer and is converted in the last stage. With LATE_ANCHOR the
// anchor is not taken with the code but read at the add, in the cycle that
// the product is valid.
module pdi_deq_lane #(
  parameter bit LATE_ANCHOR = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [15:0]        in_code,
  input  logic [31:0]        in_scale,
  input  logic [31:0]        in_anchor,
  input  logic signed [11:0] in_normal,
  input  logic               in_error,
  output logic               out_valid,
  output logic [31:0]        out_position,
  output logic [31:0]        out_normal
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // valid chain
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], in_valid};
    end
  end

  // integer to single
  logic [31:0] code_float;

  pdi_deq_int_to_float #(
    .WIDTH     (16),
    .SIGNED    (1'b0),
    .EXP_SHIFT (0)
  ) u_code_to_float (
    .value  (in_code),
    .result (code_float)
  );

  // stage 1 register
  logic [31:0] code_s1;
  logic [31:0] scale_s1;
  logic [12:0] normal_s1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      code_s1 <= code_float;
      scale_s1 <= in_error ? QUIET_NAN : in_scale;
      normal_s1 <= {in_error, in_normal};
    end
  end

  // multiply, stages 2 and 3
  logic        product_valid;
  logic [31:0] product;

  pdi_deq_fmul #(
    .A_BITS (16)
  ) u_fmul (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (valid[1]),
    .in_a       (code_s1),
    .in_b       (scale_s1),
    .out_valid  (product_valid),
    .out_result (product)
  );

  // anchor and normal delay
  logic [31:0] anchor_add;
  logic [12:0] normal_s2;
  logic [12:0] normal_s3;
  logic [12:0] normal_s4;
  logic [31:0] normal_float;

  if (LATE_ANCHOR) begin : g_late_anchor
    assign anchor_add = in_anchor;
  end else begin : g_anchor_delay
    logic [31:0] anchor_s1;
    logic [31:0] anchor_s2;
    logic [31:0] anchor_s3;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        anchor_s1 <= in_anchor;
      end
      if (valid[1]) begin
        anchor_s2 <= anchor_s1;
      end
      if (valid[2]) begin
        anchor_s3 <= anchor_s2;
      end
    end

    assign anchor_add = anchor_s3;
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      normal_s2 <= normal_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      normal_s3 <= normal_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      normal_s4 <= normal_s3;
    end
  end

  pdi_deq_int_to_float #(
    .WIDTH     (12),
    .SIGNED    (1'b1),
    .EXP_SHIFT (-11)
  ) u_normal_to_float (
    .value  (normal_s4[11:0]),
    .result (normal_float)
  );

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      out_normal <= normal_s4[12] ? QUIET_NAN : normal_float;
    end
  end

  // add, stages 4 and 5
  pdi_deq_fadd u_fadd (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (product_valid),
    .in_a       (product),
    .in_b       (anchor_add),
    .out_valid  (out_valid),
    .out_result (out_position)
  );

endmodule
