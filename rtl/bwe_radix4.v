module bwe_radix4 #(
  parameter IN_WIDTH  = 16,
  parameter OUT_WIDTH = 18
) (
  input  wire [IN_WIDTH-1:0]  x0_real,
  input  wire [IN_WIDTH-1:0]  x0_imag,
  input  wire [IN_WIDTH-1:0]  x1_real,
  input  wire [IN_WIDTH-1:0]  x1_imag,
  input  wire [IN_WIDTH-1:0]  x2_real,
  input  wire [IN_WIDTH-1:0]  x2_imag,
  input  wire [IN_WIDTH-1:0]  x3_real,
  input  wire [IN_WIDTH-1:0]  x3_imag,
  input  wire [1:0]           bias,
  output wire [OUT_WIDTH-1:0] y0_real,
  output wire [OUT_WIDTH-1:0] y0_imag,
  output wire [OUT_WIDTH-1:0] y1_real,
  output wire [OUT_WIDTH-1:0] y1_imag,
  output wire [OUT_WIDTH-1:0] y2_real,
  output wire [OUT_WIDTH-1:0] y2_imag,
  output wire [OUT_WIDTH-1:0] y3_real,
  output wire [OUT_WIDTH-1:0] y3_imag
);

  // sign extension
  wire signed [OUT_WIDTH-1:0] a_real = {{(OUT_WIDTH-IN_WIDTH){x0_real[IN_WIDTH-1]}}, x0_real};
  wire signed [OUT_WIDTH-1:0] a_imag = {{(OUT_WIDTH-IN_WIDTH){x0_imag[IN_WIDTH-1]}}, x0_imag};
  wire signed [OUT_WIDTH-1:0] b_real = {{(OUT_WIDTH-IN_WIDTH){x1_real[IN_WIDTH-1]}}, x1_real};
  wire signed [OUT_WIDTH-1:0] b_imag = {{(OUT_WIDTH-IN_WIDTH){x1_imag[IN_WIDTH-1]}}, x1_imag};
  wire signed [OUT_WIDTH-1:0] c_real = {{(OUT_WIDTH-IN_WIDTH){x2_real[IN_WIDTH-1]}}, x2_real};
  wire signed [OUT_WIDTH-1:0] c_imag = {{(OUT_WIDTH-IN_WIDTH){x2_imag[IN_WIDTH-1]}}, x2_imag};
  wire signed [OUT_WIDTH-1:0] d_real = {{(OUT_WIDTH-IN_WIDTH){x3_real[IN_WIDTH-1]}}, x3_real};
  wire signed [OUT_WIDTH-1:0] d_imag = {{(OUT_WIDTH-IN_WIDTH){x3_imag[IN_WIDTH-1]}}, x3_imag};
  wire signed [OUT_WIDTH-1:0] offset = {{(OUT_WIDTH-2){1'b0}}, bias};

  // y[k] = sum of x[n] j^(nk), each output one multi-operand sum
  assign y0_real = a_real + b_real + c_real + d_real + offset;
  assign y0_imag = a_imag + b_imag + c_imag + d_imag + offset;
  assign y1_real = a_real - b_imag - c_real + d_imag + offset;
  assign y1_imag = a_imag + b_real - c_imag - d_real + offset;
  assign y2_real = a_real - b_real + c_real - d_real + offset;
  assign y2_imag = a_imag - b_imag + c_imag - d_imag + offset;
  assign y3_real = a_real + b_imag - c_real - d_imag + offset;
  assign y3_imag = a_imag - b_real - c_imag + d_real + offset;

endmodule
