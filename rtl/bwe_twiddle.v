module bwe_twiddle #(
  parameter LANE = 1
) (
  input  wire        clk,
  input  wire [1:0]  twiddle_step,
  input  wire [17:0] y_real,
  input  wire [17:0] y_imag,
  output wire [16:0] z_real,
  output wire [16:0] z_imag
);

  // products are taken modulo 2^33, which holds every P + 2^15
  localparam WIDTH = 33;
  localparam TERMS = 12;

  // twiddle T(m) in Q2.14
  function automatic integer twiddle_cos(input integer m);
    case (m)
      0:       twiddle_cos = 16384;
      1:       twiddle_cos = 15137;
      2:       twiddle_cos = 11585;
      3:       twiddle_cos = 6270;
      4:       twiddle_cos = 0;
      6:       twiddle_cos = -11585;
      9:       twiddle_cos = -15137;
      default: twiddle_cos = 0;
    endcase
  endfunction

  function automatic integer twiddle_sin(input integer m);
    case (m)
      0:       twiddle_sin = 0;
      1:       twiddle_sin = 6270;
      2:       twiddle_sin = 11585;
      3:       twiddle_sin = 15137;
      4:       twiddle_sin = 16384;
      6:       twiddle_sin = 11585;
      9:       twiddle_sin = -6270;
      default: twiddle_sin = 0;
    endcase
  endfunction

  // signed-digit term of a constant: {present, negative, shift}
  function automatic [5:0] digit(input integer value, input integer position);
    integer magnitude;
    reg [5:0] code;
    begin
      magnitude = (value < 0) ? -value : value;
      code = 6'd0;
      case (magnitude)
        16384: begin
          if (position == 0) code = {1'b1, 1'b0, 4'd14};
        end
        15137: begin
          case (position)
            0: code = {1'b1, 1'b0, 4'd14};
            1: code = {1'b1, 1'b1, 4'd10};
            2: code = {1'b1, 1'b1, 4'd8};
            3: code = {1'b1, 1'b0, 4'd5};
            4: code = {1'b1, 1'b0, 4'd0};
            default: code = 6'd0;
          endcase
        end
        11585: begin
          case (position)
            0: code = {1'b1, 1'b0, 4'd14};
            1: code = {1'b1, 1'b1, 4'd12};
            2: code = {1'b1, 1'b1, 4'd10};
            3: code = {1'b1, 1'b0, 4'd8};
            4: code = {1'b1, 1'b0, 4'd6};
            5: code = {1'b1, 1'b0, 4'd0};
            default: code = 6'd0;
          endcase
        end
        6270: begin
          case (position)
            0: code = {1'b1, 1'b0, 4'd13};
            1: code = {1'b1, 1'b1, 4'd11};
            2: code = {1'b1, 1'b0, 4'd7};
            3: code = {1'b1, 1'b1, 4'd1};
            default: code = 6'd0;
          endcase
        end
        default: code = 6'd0;
      endcase
      if (value < 0 && code[5]) begin
        code[4] = ~code[4];
      end
      digit = code;
    end
  endfunction

  // real part: y_real * cos - y_imag * sin, imaginary: y_real * sin + y_imag * cos.
  // terms 0 to 5 scale y_real and terms 6 to 11 scale y_imag
  function automatic [5:0] term_code(input integer m, input integer part, input integer term);
    integer factor;
    begin
      if (term < 6) begin
        factor = (part == 0) ? twiddle_cos(m) : twiddle_sin(m);
        term_code = digit(factor, term);
      end else begin
        factor = (part == 0) ? -twiddle_sin(m) : twiddle_cos(m);
        term_code = digit(factor, term - 6);
      end
    end
  endfunction

  // rounding constant 2^15 plus one for every inverted term
  function automatic [WIDTH-1:0] correction(input integer m, input integer part);
    integer term;
    integer total;
    reg [5:0] code;
    begin
      total = 32768;
      for (term = 0; term < TERMS; term = term + 1) begin
        code = term_code(m, part, term);
        if (code[5] && code[4]) total = total + 1;
      end
      correction = {{(WIDTH-32){1'b0}}, total};
    end
  endfunction

  wire [WIDTH-1:0] real_extended = {{(WIDTH-18){y_real[17]}}, y_real};
  wire [WIDTH-1:0] imag_extended = {{(WIDTH-18){y_imag[17]}}, y_imag};

  genvar part;
  genvar term;
  genvar step;

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire [WIDTH-1:0] operand [0:TERMS];

      // term selection by twiddle step
      for (term = 0; term < TERMS; term = term + 1) begin : g_term
        wire [WIDTH-1:0] option [0:3];
        for (step = 0; step < 4; step = step + 1) begin : g_step
          localparam [5:0] CODE = term_code(step * LANE, part, term);
          wire [WIDTH-1:0] source = (term < 6) ? real_extended : imag_extended;
          wire [WIDTH-1:0] shifted = source << CODE[3:0];
          assign option[step] = !CODE[5] ? {WIDTH{1'b0}} : (CODE[4] ? ~shifted : shifted);
        end
        assign operand[term] = option[twiddle_step];
      end

      wire [WIDTH-1:0] constant_option [0:3];
      for (step = 0; step < 4; step = step + 1) begin : g_constant
        localparam [WIDTH-1:0] CORRECTION = correction(step * LANE, part);
        assign constant_option[step] = CORRECTION;
      end
      assign operand[TERMS] = constant_option[twiddle_step];

      // carry-save tree, 13 operands to 2 in five levels
      wire [WIDTH-1:0] level1 [0:8];
      wire [WIDTH-1:0] level2 [0:5];
      wire [WIDTH-1:0] level3 [0:3];
      wire [WIDTH-1:0] level4 [0:2];
      wire [WIDTH-1:0] level5 [0:1];

      for (term = 0; term < 4; term = term + 1) begin : g_level1
        assign level1[2*term]   = operand[3*term] ^ operand[3*term+1] ^ operand[3*term+2];
        assign level1[2*term+1] = ((operand[3*term] & operand[3*term+1])
                                 | (operand[3*term] & operand[3*term+2])
                                 | (operand[3*term+1] & operand[3*term+2])) << 1;
      end
      assign level1[8] = operand[12];

      for (term = 0; term < 3; term = term + 1) begin : g_level2
        assign level2[2*term]   = level1[3*term] ^ level1[3*term+1] ^ level1[3*term+2];
        assign level2[2*term+1] = ((level1[3*term] & level1[3*term+1])
                                 | (level1[3*term] & level1[3*term+2])
                                 | (level1[3*term+1] & level1[3*term+2])) << 1;
      end

      for (term = 0; term < 2; term = term + 1) begin : g_level3
        assign level3[2*term]   = level2[3*term] ^ level2[3*term+1] ^ level2[3*term+2];
        assign level3[2*term+1] = ((level2[3*term] & level2[3*term+1])
                                 | (level2[3*term] & level2[3*term+2])
                                 | (level2[3*term+1] & level2[3*term+2])) << 1;
      end

      assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
      assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
      assign level4[2] = level3[3];

      assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
      assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

      // carry-save register between the two multiply stages
      reg [WIDTH-1:0] sum;
      reg [WIDTH-1:0] carry;

      always @(posedge clk) begin
        sum <= level5[0];
        carry <= level5[1];
      end

      // final add, rounding constant already in the tree
      wire [WIDTH-1:0] product = sum + carry;
      wire [16:0] rounded = product[WIDTH-1:16];
    end
  endgenerate

  assign z_real = g_part[0].rounded;
  assign z_imag = g_part[1].rounded;

endmodule
