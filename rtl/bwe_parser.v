module bwe_parser (
  input  wire        clk,
  input  wire        reset,
  input  wire        fh_reset,

  input  wire        in_valid,
  input  wire [64:0] in_data,
  output wire        in_ready,

  input  wire [2:0]  gain,
  input  wire [15:0] slot_enable,
  input  wire        status_busy,
  output wire        write_valid,
  output wire [7:0]  write_address,
  output wire [31:0] write_data,
  output reg         read_valid,
  output reg  [7:0]  read_address,
  output reg         id_accepted,
  output reg         count_error,
  output reg         disabled_slot,
  output reg         short_packet,
  output reg         type_error,

  output reg         beam_valid,
  output reg  [25:0] beam,
  output reg  [3:0]  beam_exponent,
  output reg         id_done,
  output reg  [3:0]  id_slot,
  output reg  [2:0]  id_gain,
  output reg         id_abort,
  input  wire        fill_release
);

  localparam HEADER = 2'd0;
  localparam BEAMS = 2'd1;
  localparam SKIP = 2'd2;

  localparam TYPE_BEAM_ID = 4'd1;
  localparam TYPE_WRITE = 4'd2;
  localparam TYPE_READ = 4'd3;

  reg [1:0] state;
  reg [5:0] remaining;
  reg       upper;
  reg [3:0] exponent;
  reg       credit;
  reg       done_pending;

  wire beat = in_valid & ~reset & ~fh_reset;
  wire last = in_data[64];

  // bits 59:58 are never read
  wire unused_bits = ^in_data[59:58];

  // header fields
  wire [3:0] header_type = in_data[63:60];
  wire [3:0] header_slot = in_data[3:0];
  wire [3:0] header_exponent = in_data[7:4];
  wire [5:0] header_count = in_data[13:8];

  wire is_beam_id = header_type == TYPE_BEAM_ID;
  wire is_write = header_type == TYPE_WRITE;
  wire is_read = header_type == TYPE_READ;
  wire is_undefined = ~is_beam_id & ~is_write & ~is_read;
  wire count_bad = header_count > 6'd32;
  wire slot_on = slot_enable[header_slot];
  wire id_good = is_beam_id & ~count_bad & slot_on;

  // a beam ID waits for an empty grid buffer, a read for the status port
  wire header_wait = (id_good & ~credit) | (is_read & (status_busy | read_valid));
  wire header_take = beat & (state == HEADER) & ~header_wait;

  // beam beats, one beam per cycle, the low beam first
  wire       in_beams = beat & (state == BEAMS);
  wire       beams_left = remaining != 6'd0;
  wire       beam_take = in_beams & beams_left;
  wire       beat_end = ~beams_left | upper | (remaining == 6'd1);
  wire       beams_pop = in_beams & beat_end;
  wire [5:0] remaining_after = beams_left ? remaining - 6'd1 : 6'd0;

  wire skip_pop = beat & (state == SKIP);

  assign in_ready = header_take | beams_pop | skip_pop;

  // end of an accepted beam ID
  wire header_only_id = header_take & id_good & last;
  wire beams_end = beams_pop & last;
  wire id_end = header_only_id | beams_end;
  wire cut_short = header_only_id ? (header_count != 6'd0) : (remaining_after != 6'd0);

  always @(posedge clk) begin
    if (reset | fh_reset) begin
      state <= HEADER;
    end else if (header_take & ~last) begin
      state <= id_good ? BEAMS : SKIP;
    end else if ((beams_pop | skip_pop) & last) begin
      state <= HEADER;
    end
  end

  always @(posedge clk) begin
    if (header_take) begin
      remaining <= header_count;
      upper <= 1'b0;
    end else if (beam_take) begin
      remaining <= remaining_after;
      upper <= ~beat_end;
    end
  end

  // held until id_done, the next beam ID header waits for the credit
  always @(posedge clk) begin
    if (header_take & id_good) begin
      exponent <= header_exponent;
      id_slot <= header_slot;
      id_gain <= gain;
    end
  end

  // beam output
  always @(posedge clk) begin
    if (reset) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= beam_take;
    end
  end

  always @(posedge clk) begin
    if (beam_take) begin
      beam <= upper ? in_data[57:32] : in_data[25:0];
      beam_exponent <= exponent;
    end
  end

  // id_done comes two cycles after the last beat, never with a beam
  always @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
      id_done <= 1'b0;
    end else begin
      done_pending <= id_end;
      id_done <= done_pending;
    end
  end

  // grid buffer credit, kept through a fronthaul reset like the scatter
  always @(posedge clk) begin
    if (reset) begin
      credit <= 1'b1;
    end else if (id_end) begin
      credit <= 1'b0;
    end else if (fill_release) begin
      credit <= 1'b1;
    end
  end

  // a fronthaul reset drops the beam ID being received
  always @(posedge clk) begin
    if (reset) begin
      id_abort <= 1'b0;
    end else begin
      id_abort <= fh_reset & (state == BEAMS);
    end
  end

  // register access
  assign write_valid = header_take & is_write;
  assign write_address = in_data[7:0];
  assign write_data = in_data[47:16];

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= header_take & is_read;
    end
  end

  always @(posedge clk) begin
    if (header_take & is_read) begin
      read_address <= in_data[7:0];
    end
  end

  // counter events
  always @(posedge clk) begin
    if (reset) begin
      id_accepted <= 1'b0;
      count_error <= 1'b0;
      disabled_slot <= 1'b0;
      short_packet <= 1'b0;
      type_error <= 1'b0;
    end else begin
      id_accepted <= id_end;
      count_error <= header_take & is_beam_id & count_bad;
      disabled_slot <= header_take & is_beam_id & ~count_bad & ~slot_on;
      short_packet <= id_end & cut_short;
      type_error <= header_take & is_undefined;
    end
  end

endmodule
