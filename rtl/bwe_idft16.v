module bwe_idft16 #(
  parameter TAG_WIDTH = 1,
  parameter GAIN_INPUT = 1
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,
  input  wire                 advance,
  input  wire                 in_valid,
  input  wire [127:0]         in_data,
  input  wire [2:0]           in_gain,
  input  wire [TAG_WIDTH-1:0] in_tag,
  output wire                 out_valid,
  output wire [2:0]           out_phase,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire [127:0]         out_data
);

  // a block is eight inputs on successive advancing cycles:
  // transform A then B for each first-stage butterfly n1, phase = {n1, B}

  // input register
  reg                 r0_valid;
  reg [2:0]           input_phase;
  reg [2:0]           r0_phase;
  reg [TAG_WIDTH-1:0] r0_tag;
  reg [127:0]         r0_data;
  wire                r0_clk;

  always @(posedge clk) begin
    if (reset) begin
      r0_valid <= 1'b0;
      input_phase <= 3'd0;
    end else if (advance) begin
      r0_valid <= in_valid;
      if (in_valid) begin
        input_phase <= input_phase + 3'd1;
      end
    end
  end

  bwe_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always @(posedge r0_clk) begin
    r0_phase <= input_phase;
    r0_tag <= in_tag;
    r0_data <= in_data;
  end

  // first stage
  wire [17:0] y_real [0:3];
  wire [17:0] y_imag [0:3];

  bwe_radix4 #(
    .IN_WIDTH  (16),
    .OUT_WIDTH (18)
  ) u_first_stage (
    .x0_real (r0_data[15:0]),
    .x0_imag (r0_data[31:16]),
    .x1_real (r0_data[47:32]),
    .x1_imag (r0_data[63:48]),
    .x2_real (r0_data[79:64]),
    .x2_imag (r0_data[95:80]),
    .x3_real (r0_data[111:96]),
    .x3_imag (r0_data[127:112]),
    .bias    (2'd0),
    .y0_real (y_real[0]),
    .y0_imag (y_imag[0]),
    .y1_real (y_real[1]),
    .y1_imag (y_imag[1]),
    .y2_real (y_real[2]),
    .y2_imag (y_imag[2]),
    .y3_real (y_real[3]),
    .y3_imag (y_imag[3])
  );

  reg                 r1_valid;
  reg [2:0]           r1_phase;
  reg [TAG_WIDTH-1:0] r1_tag;
  reg [17:0]          r1_real [0:3];
  reg [17:0]          r1_imag [0:3];
  wire                r1_clk;

  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= r0_valid;
    end
  end

  bwe_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (advance & r0_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always @(posedge r1_clk) begin
    r1_phase <= r0_phase;
    r1_tag <= r0_tag;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      r1_real[lane] <= y_real[lane];
      r1_imag[lane] <= y_imag[lane];
    end
  end

  // twiddles, first multiply stage ends in r2
  reg                 r2_valid;
  reg [2:0]           r2_phase;
  reg [TAG_WIDTH-1:0] r2_tag;
  reg [16:0]          r2_real;
  reg [16:0]          r2_imag;
  wire                r2_clk;

  always @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
    end
  end

  bwe_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (advance & r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  // lane 0 always has T(0): z = (y + 2) >> 2
  wire [18:0] lane0_real = {r1_real[0][17], r1_real[0]} + 19'd2;
  wire [18:0] lane0_imag = {r1_imag[0][17], r1_imag[0]} + 19'd2;

  always @(posedge r2_clk) begin
    r2_phase <= r1_phase;
    r2_tag <= r1_tag;
    r2_real <= lane0_real[18:2];
    r2_imag <= lane0_imag[18:2];
  end

  wire [16:0] z_real [0:3];
  wire [16:0] z_imag [0:3];

  assign z_real[0] = r2_real;
  assign z_imag[0] = r2_imag;

  genvar index;

  generate
    for (index = 1; index < 4; index = index + 1) begin : g_twiddle
      bwe_twiddle #(
        .LANE (index)
      ) u_twiddle (
        .clk          (r2_clk),
        .twiddle_step (r1_phase[2:1]),
        .y_real       (r1_real[index]),
        .y_imag       (r1_imag[index]),
        .z_real       (z_real[index]),
        .z_imag       (z_imag[index])
      );
    end
  endgenerate

  // reorder, 2 x 16 points. Blocks alternate between writing rows and
  // writing columns, so a block overwrites exactly what the previous block
  // has just read and one copy of the points is enough.
  wire       write_now = advance & r2_valid;
  wire [1:0] write_n1 = r2_phase[2:1];
  reg        write_flip;

  always @(posedge clk) begin
    if (reset) begin
      write_flip <= 1'b0;
    end else if (write_now && r2_phase == 3'd7) begin
      write_flip <= ~write_flip;
    end
  end

  wire [33:0] reorder [0:31];

  genvar row;
  genvar column;
  genvar transform;

  generate
    for (transform = 0; transform < 2; transform = transform + 1) begin : g_transform
      for (row = 0; row < 4; row = row + 1) begin : g_row
        for (column = 0; column < 4; column = column + 1) begin : g_column
          wire select = write_flip ? (write_n1 == column) : (write_n1 == row);
          wire       cell_clk;
          reg [33:0] point;

          bwe_clock_gate u_cell_gate (
            .clk         (clk),
            .enable      (write_now & (r2_phase[0] == transform) & select),
            .test_enable (scan_en),
            .gated_clk   (cell_clk)
          );

          always @(posedge cell_clk) begin
            if (write_flip) begin
              point <= {z_imag[row], z_real[row]};
            end else begin
              point <= {z_imag[column], z_real[column]};
            end
          end

          assign reorder[16*transform + 4*row + column] = point;
        end
      end
    end
  endgenerate

  // block gain and tag, taken one write before the block's first read
  reg [TAG_WIDTH-1:0] block_tag;
  wire                block_clk;

  bwe_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (write_now & (r2_phase == 3'd6)),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    block_tag <= r2_tag;
  end

  // reads follow the writes by seven advancing cycles
  reg [6:0] read_delay;
  reg [2:0] read_phase;
  reg       read_flip;
  wire      read_valid = read_delay[6];

  always @(posedge clk) begin
    if (reset) begin
      read_delay <= 7'd0;
      read_phase <= 3'd0;
      read_flip <= 1'b0;
    end else if (advance) begin
      read_delay <= {read_delay[5:0], r2_valid};
      if (read_valid) begin
        read_phase <= read_phase + 3'd1;
        if (read_phase == 3'd7) begin
          read_flip <= ~read_flip;
        end
      end
    end
  end

  reg [33:0] read_point [0:3];

  always @(*) begin
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      if (read_flip) begin
        read_point[lane] = reorder[{read_phase[0], read_phase[2:1], lane[1:0]}];
      end else begin
        read_point[lane] = reorder[{read_phase[0], lane[1:0], read_phase[2:1]}];
      end
    end
  end

  reg                 r4_valid;
  reg [2:0]           r4_phase;
  reg [TAG_WIDTH-1:0] r4_tag;
  reg [33:0]          r4_point [0:3];
  wire                r4_clk;

  always @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
    end else if (advance) begin
      r4_valid <= read_valid;
    end
  end

  bwe_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (r4_clk)
  );

  always @(posedge r4_clk) begin
    r4_phase <= read_phase;
    r4_tag <= block_tag;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      r4_point[lane] <= read_point[lane];
    end
  end

  // second stage. The output rounding constant is added here: 2 for a gain
  // of 0, 1 for a gain of 1, and nothing above, where the shift is exact.
  wire [2:0]  bias_gain;
  wire [1:0]  round_bias = (bias_gain == 3'd0) ? 2'd2 : ((bias_gain == 3'd1) ? 2'd1 : 2'd0);
  wire [18:0] v_real [0:3];
  wire [18:0] v_imag [0:3];

  bwe_radix4 #(
    .IN_WIDTH  (17),
    .OUT_WIDTH (19)
  ) u_second_stage (
    .x0_real (r4_point[0][16:0]),
    .x0_imag (r4_point[0][33:17]),
    .x1_real (r4_point[1][16:0]),
    .x1_imag (r4_point[1][33:17]),
    .x2_real (r4_point[2][16:0]),
    .x2_imag (r4_point[2][33:17]),
    .x3_real (r4_point[3][16:0]),
    .x3_imag (r4_point[3][33:17]),
    .bias    (round_bias),
    .y0_real (v_real[0]),
    .y0_imag (v_imag[0]),
    .y1_real (v_real[1]),
    .y1_imag (v_imag[1]),
    .y2_real (v_real[2]),
    .y2_imag (v_imag[2]),
    .y3_real (v_real[3]),
    .y3_imag (v_imag[3])
  );

  reg                 r5_valid;
  reg [2:0]           r5_phase;
  reg [TAG_WIDTH-1:0] r5_tag;
  reg [18:0]          r5_real [0:3];
  reg [18:0]          r5_imag [0:3];
  wire                r5_clk;

  always @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else if (advance) begin
      r5_valid <= r4_valid;
    end
  end

  bwe_clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (advance & r4_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_clk)
  );

  always @(posedge r5_clk) begin
    r5_phase <= r4_phase;
    r5_tag <= r4_tag;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      r5_real[lane] <= v_real[lane];
      r5_imag[lane] <= v_imag[lane];
    end
  end

  // gain pipeline. Without a gain input no gain register is built, so that
  // the rounding and the output scaling reduce to those of a gain of 0.
  // The last stage holds one copy of the gain for each of the eight output
  // parts, to spread the load of the shifts.
  wire [23:0] output_gain;

  generate
    if (GAIN_INPUT != 0) begin : g_gain
      reg [2:0] r0_gain;
      reg [2:0] r1_gain;
      reg [2:0] r2_gain;
      reg [2:0] block_gain;
      reg [2:0] r4_gain;
      reg [23:0] r5_gain;

      always @(posedge r0_clk) begin
        r0_gain <= in_gain;
      end

      always @(posedge r1_clk) begin
        r1_gain <= r0_gain;
      end

      always @(posedge r2_clk) begin
        r2_gain <= r1_gain;
      end

      always @(posedge block_clk) begin
        block_gain <= r2_gain;
      end

      always @(posedge r4_clk) begin
        r4_gain <= block_gain;
      end

      always @(posedge r5_clk) begin
        r5_gain <= {8{r4_gain}};
      end

      assign bias_gain = r4_gain;
      assign output_gain = r5_gain;
    end else begin : g_fixed_gain
      assign bias_gain = 3'd0;
      assign output_gain = 24'd0;
    end
  endgenerate

  // gain shift and saturation
  function automatic [15:0] scale(input [18:0] value, input [2:0] gain);
    reg [23:0] shifted;
    begin
      case (gain)
        3'd0:    shifted = {{7{value[18]}}, value[18:2]};
        3'd1:    shifted = {{6{value[18]}}, value[18:1]};
        default: shifted = {{5{value[18]}}, value} << (gain - 3'd2);
      endcase
      if (shifted[23:15] == 9'h000 || shifted[23:15] == 9'h1ff) begin
        scale = shifted[15:0];
      end else if (shifted[23]) begin
        scale = 16'h8000;
      end else begin
        scale = 16'h7fff;
      end
    end
  endfunction

  reg                 r6_valid;
  reg [2:0]           r6_phase;
  reg [TAG_WIDTH-1:0] r6_tag;
  reg [127:0]         r6_data;
  wire                r6_clk;

  always @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
    end else if (advance) begin
      r6_valid <= r5_valid;
    end
  end

  bwe_clock_gate u_r6_gate (
    .clk         (clk),
    .enable      (advance & r5_valid),
    .test_enable (scan_en),
    .gated_clk   (r6_clk)
  );

  always @(posedge r6_clk) begin
    r6_phase <= r5_phase;
    r6_tag <= r5_tag;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      r6_data[32*lane +: 32] <= {scale(r5_imag[lane], output_gain[6*lane+3 +: 3]), scale(r5_real[lane], output_gain[6*lane +: 3])};
    end
  end

  assign out_valid = r6_valid;
  assign out_phase = r6_phase;
  assign out_tag = r6_tag;
  assign out_data = r6_data;

endmodule
