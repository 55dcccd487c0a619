module scan_test #(
  parameter STAGES = 8
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        fh_clk,
  input  wire        fh_rst_n,
  input  wire [15:0] fh_data,
  input  wire        fh_valid,
  output wire [31:0] core_data,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out
);

  // resets
  wire core_reset;
  wire fh_reset;

  bwe_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  bwe_reset_sync u_fh_reset_sync (
    .clk        (fh_clk),
    .reset_n_in (fh_rst_n),
    .scan_mode  (scan_mode),
    .reset      (fh_reset)
  );

  // fronthaul side: eight entries, Gray write pointer
  reg  [3:0]  write_binary;
  reg  [3:0]  write_gray;
  reg  [15:0] entry [0:7];
  wire [3:0]  read_gray_synced;
  wire [3:0]  read_binary_synced;
  wire        full;
  wire        write;

  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
  assign full = (write_binary[2:0] == read_binary_synced[2:0]) && (write_binary[3] != read_binary_synced[3]);
  assign write = fh_valid && !full;

  always @(posedge fh_clk) begin
    if (fh_reset) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end
    else if (write) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire entry_clk;

      bwe_clock_gate u_entry_gate (
        .clk         (fh_clk),
        .enable      (write && write_binary[2:0] == index),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry[index] <= fh_data;
      end
    end
  endgenerate

  bwe_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (fh_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // core side: read pointer and a gated pipeline
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;
  wire [3:0]  write_gray_synced;
  reg  [15:0] read_word;
  reg         read_valid;
  wire        empty;

  assign empty = write_gray_synced == read_gray;

  bwe_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= !empty;
      if (!empty) begin
        read_binary <= read_binary + 4'd1;
        read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
      end
    end
  end

  always @(posedge core_clk) begin
    read_word <= entry[read_binary[2:0]];
  end

  wire pipe_clk;

  bwe_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (read_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  reg [31:0] stage [0:STAGES-1];
  integer    step;

  always @(posedge pipe_clk) begin
    if (core_reset) begin
      for (step = 0; step < STAGES; step = step + 1) begin
        stage[step] <= 32'd0;
      end
    end
    else begin
      stage[0] <= {read_word, read_word ^ stage[STAGES-1][15:0]};
      for (step = 1; step < STAGES; step = step + 1) begin
        stage[step] <= stage[step - 1] + {stage[step - 1][7:0], stage[step - 1][31:8]} + step;
      end
    end
  end

  assign core_data = stage[STAGES-1];
  assign scan_out = 20'd0;

endmodule
