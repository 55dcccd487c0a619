module bwe_dequant (
  input  wire        clk,
  input  wire        reset,
  input  wire        kill,

  input  wire        in_valid,
  input  wire [25:0] in_beam,
  input  wire [3:0]  in_exponent,
  input  wire        in_done,
  input  wire [3:0]  in_slot,
  input  wire [2:0]  in_gain,

  output reg         beam_valid,
  output reg  [7:0]  beam_index,
  output reg  [31:0] beam_value,
  output reg         id_done,
  output reg  [3:0]  id_slot,
  output reg  [2:0]  id_gain
);

  // beam fields
  wire [7:0] in_index = in_beam[7:0];
  wire [8:0] in_i = in_beam[16:8];
  wire [8:0] in_q = in_beam[25:17];

  // shift stage, m * 2^e in 24 bits
  wire [23:0] i_extended = {{15{in_i[8]}}, in_i};
  wire [23:0] q_extended = {{15{in_q[8]}}, in_q};

  reg        shift_valid;
  reg        shift_done;
  reg [7:0]  shift_index;
  reg [23:0] shift_i;
  reg [23:0] shift_q;
  reg [3:0]  shift_slot;
  reg [2:0]  shift_gain;

  always @(posedge clk) begin
    if (reset | kill) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      shift_done <= 1'b0;
    end else begin
      shift_done <= in_done;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      shift_index <= in_index;
      shift_i <= i_extended << in_exponent;
      shift_q <= q_extended << in_exponent;
    end
  end

  always @(posedge clk) begin
    if (in_done) begin
      shift_slot <= in_slot;
      shift_gain <= in_gain;
    end
  end

  // saturation stage
  function [15:0] saturate;
    input [23:0] value;
    begin
      if (value[23:15] == {9{value[23]}}) begin
        saturate = value[15:0];
      end else if (value[23]) begin
        saturate = 16'h8000;
      end else begin
        saturate = 16'h7FFF;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (reset | kill) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= shift_valid;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      id_done <= 1'b0;
    end else begin
      id_done <= shift_done;
    end
  end

  always @(posedge clk) begin
    if (shift_valid) begin
      beam_index <= shift_index;
      beam_value <= {saturate(shift_q), saturate(shift_i)};
    end
  end

  always @(posedge clk) begin
    if (shift_done) begin
      id_slot <= shift_slot;
      id_gain <= shift_gain;
    end
  end

endmodule
