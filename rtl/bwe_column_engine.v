module bwe_column_engine #(
  parameter ENGINE_WIDTH = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         transpose_valid,
  input  wire [3:0]   transpose_slot,
  input  wire [2:0]   transpose_gain,
  output wire         transpose_read_enable,
  output wire [2:0]   transpose_read_column,
  output wire [1:0]   transpose_read_butterfly,
  output wire         transpose_read_half,
  input  wire [127:0] transpose_read_data,
  output wire         transpose_release,

  output wire         line_valid,
  input  wire         line_ready,
  output wire [9:0]   line_address,
  output wire [127:0] line_data,
  output wire         line_last
);

  localparam [5:0] LAST_READ = 6'(256 / ENGINE_WIDTH - 1);

  wire advance;

  // transpose reads: rows n, n + 4 then n + 8, n + 12 of columns c and c + 8
  reg  [5:0] read_count;
  wire [2:0] read_pair = read_count[5:3];

  assign transpose_read_enable = transpose_valid & advance;
  assign transpose_read_column = read_pair;
  assign transpose_read_butterfly = read_count[2:1];
  assign transpose_read_half = read_count[0];
  assign transpose_release = transpose_read_enable & (read_count == LAST_READ);

  always @(posedge clk) begin
    if (reset) begin
      read_count <= 6'd0;
    end else if (transpose_read_enable) begin
      read_count <= read_count + 6'd1;
    end
  end

  // read data stage, {slot, column pair} and the gain travel with the read
  reg         data_valid;
  reg         data_half;
  reg [6:0]   data_tag;
  reg [2:0]   data_gain;
  reg         data_fresh;
  reg [127:0] skid;
  wire        skid_clk;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_fresh <= 1'b0;
    end else begin
      data_fresh <= transpose_read_enable;
      if (advance) begin
        data_valid <= transpose_read_enable;
      end
    end
  end

  always @(posedge clk) begin
    if (transpose_read_enable) begin
      data_half <= transpose_read_half;
      data_tag <= {transpose_slot, read_pair};
      data_gain <= transpose_gain;
    end
  end

  // the macro's read data is kept in the skid when the engine stalls
  // in the cycle after a read
  bwe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (data_fresh & ~advance),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid <= transpose_read_data;
  end

  wire [127:0] data = data_fresh ? transpose_read_data : skid;

  // two-cycle input register: the first read holds rows n and n + 4, the
  // second gives rows n + 8 and n + 12; column c goes in with the second
  // read, column c + 8 one cycle later
  wire        first_load = advance & data_valid & ~data_half;
  wire        second_load = advance & data_valid & data_half;
  reg [127:0] first_rows;
  reg [63:0]  second_rows;
  reg [6:0]   second_tag;
  reg [2:0]   second_gain;
  reg         second_pending;
  wire        first_clk;
  wire        second_clk;

  always @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
    end else if (advance) begin
      second_pending <= data_valid & data_half;
    end
  end

  bwe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_rows <= data;
  end

  bwe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk) begin
    second_rows <= {data[127:96], data[63:32]};
    second_tag <= data_tag;
    second_gain <= data_gain;
  end

  wire [127:0] column_low = {data[95:64], data[31:0], first_rows[95:64], first_rows[31:0]};
  wire [127:0] column_high = {second_rows, first_rows[127:96], first_rows[63:32]};

  // transform
  wire         out_valid;
  wire [2:0]   out_phase;
  wire [6:0]   out_tag;
  wire [127:0] out_data;

  bwe_idft16 #(
    .TAG_WIDTH (7)
  ) u_idft (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (second_load | second_pending),
    .in_data   (second_pending ? column_high : column_low),
    .in_gain   (second_pending ? second_gain : data_gain),
    .in_tag    (second_pending ? second_tag : data_tag),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  // line output, held while line_ready is low
  assign advance = ~out_valid | line_ready;

  assign line_valid = out_valid;
  assign line_address = {out_tag[6:3], out_phase[0], out_tag[2:0], out_phase[2:1]};
  assign line_data = out_data;
  assign line_last = (out_tag[2:0] == 3'd7) & (out_phase == 3'd7);

endmodule
