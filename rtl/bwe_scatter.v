module bwe_scatter (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         beam_valid,
  input  wire [7:0]   beam_index,
  input  wire [31:0]  beam_value,
  input  wire         id_done,
  input  wire [3:0]   id_slot,
  input  wire [2:0]   id_gain,
  input  wire         id_abort,
  output wire         fill_release,

  output wire         grid_valid,
  output wire [3:0]   grid_slot,
  output wire [2:0]   grid_gain,
  input  wire         grid_read_enable,
  input  wire [3:0]   grid_read_row,
  input  wire [1:0]   grid_read_butterfly,
  output wire [127:0] grid_read_data,
  input  wire         grid_release
);

  // buffer ownership: full = committed and not yet handed back by the row engine
  reg [1:0] full;
  reg       fill_buffer;
  reg       read_buffer;
  reg       credit_waiting;
  reg [3:0] buffer_slot [0:1];
  reg [2:0] buffer_gain [0:1];

  assign fill_release = credit_waiting & ~full[fill_buffer];

  always @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      fill_buffer <= 1'b0;
      read_buffer <= 1'b0;
      credit_waiting <= 1'b0;
    end else begin
      if (id_done) begin
        full[fill_buffer] <= 1'b1;
        fill_buffer <= ~fill_buffer;
        credit_waiting <= 1'b1;
      end else if (fill_release) begin
        credit_waiting <= 1'b0;
      end
      if (grid_release) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
      end
    end
  end

  always @(posedge clk) begin
    if (id_done) begin
      buffer_slot[fill_buffer] <= id_slot;
      buffer_gain[fill_buffer] <= id_gain;
    end
  end

  assign grid_valid = full[read_buffer];
  assign grid_slot = buffer_slot[read_buffer];
  assign grid_gain = buffer_gain[read_buffer];

  // beam register
  reg        beam_write;
  reg [7:0]  write_index;
  reg [31:0] write_value;

  always @(posedge clk) begin
    if (reset) begin
      beam_write <= 1'b0;
    end else begin
      beam_write <= beam_valid & ~id_abort;
    end
  end

  always @(posedge clk) begin
    if (beam_valid) begin
      write_index <= beam_index;
      write_value <= beam_value;
    end
  end

  // point (r, c) in macro c[2], word {buffer, r, c[1:0]}, half c[3]
  wire [6:0]  write_address = {fill_buffer, write_index[7:4], write_index[1:0]};
  wire [63:0] write_data = {write_value, write_value};
  wire [63:0] write_mask = write_index[3] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  wire [6:0]  read_address = {read_buffer, grid_read_row, grid_read_butterfly};
  wire [63:0] read_data_0;
  wire [63:0] read_data_1;

  bwe_sram_1r1w_128x64 u_grid_0 (
    .clk           (clk),
    .read_enable   (grid_read_enable),
    .read_address  (read_address),
    .read_data     (read_data_0),
    .write_enable  (beam_write & ~write_index[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  bwe_sram_1r1w_128x64 u_grid_1 (
    .clk           (clk),
    .read_enable   (grid_read_enable),
    .read_address  (read_address),
    .read_data     (read_data_1),
    .write_enable  (beam_write & write_index[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // written-maps. A beam in the cycle of an abort is dropped, and the clear
  // of an abort or a hand-back wins over a beam written at the same edge.
  wire [255:0] written [0:1];

  genvar buffer;

  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_map
      wire set = beam_write & (fill_buffer == buffer) & ~id_abort;
      wire clear_abort = id_abort & (fill_buffer == buffer) & ~full[buffer];
      wire clear_release = grid_release & (read_buffer == buffer);
      wire clear = reset | clear_abort | clear_release;
      wire        map_clk;
      reg [255:0] map;

      bwe_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (set | clear),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
      );

      always @(posedge map_clk) begin
        if (clear) begin
          map <= 256'd0;
        end else begin
          map[write_index] <= 1'b1;
        end
      end

      assign written[buffer] = map;
    end
  endgenerate

  // zero-fill flags, sampled when the read is issued. The row engine's read
  // counter, {row[3:1], butterfly, row[0]} at the ports, is decoded a cycle
  // ahead from its next value, so that the flag selects are one-hot and
  // each drives few loads.
  wire [5:0] read_count = {grid_read_row[3:1], grid_read_butterfly, grid_read_row[0]};
  wire [5:0] next_count = grid_read_enable ? read_count + 6'd1 : read_count;
  reg [15:0] row_select;
  reg [3:0]  butterfly_select;

  always @(posedge clk) begin
    if (reset) begin
      row_select <= 16'd1;
      butterfly_select <= 4'd1;
    end else begin
      row_select <= 16'd1 << {next_count[5:3], next_count[0]};
      butterfly_select <= 4'd1 << next_count[2:1];
    end
  end

  wire [3:0] buffer_flags [0:1];

  genvar lane;
  genvar butterfly;
  genvar row;

  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_flags
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire [3:0] butterfly_flags;

        for (butterfly = 0; butterfly < 4; butterfly = butterfly + 1) begin : g_butterfly
          wire [15:0] column_flags;

          for (row = 0; row < 16; row = row + 1) begin : g_row
            assign column_flags[row] = written[buffer][16 * row + 4 * lane + butterfly];
          end

          assign butterfly_flags[butterfly] = |(column_flags & row_select);
        end

        assign buffer_flags[buffer][lane] = |(butterfly_flags & butterfly_select);
      end
    end
  endgenerate

  reg [3:0] read_flags;

  always @(posedge clk) begin
    if (grid_read_enable) begin
      read_flags <= buffer_flags[read_buffer];
    end
  end

  // points (r, n + 4j) for j = 0 to 3
  assign grid_read_data[31:0]   = read_data_0[31:0]  & {32{read_flags[0]}};
  assign grid_read_data[63:32]  = read_data_1[31:0]  & {32{read_flags[1]}};
  assign grid_read_data[95:64]  = read_data_0[63:32] & {32{read_flags[2]}};
  assign grid_read_data[127:96] = read_data_1[63:32] & {32{read_flags[3]}};

endmodule
