module bwe_regs (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        write_valid,
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_valid,
  input  wire [7:0]  read_address,

  input  wire        id_accepted,
  input  wire        count_error,
  input  wire        disabled_slot,
  input  wire        short_packet,
  input  wire        type_error,
  input  wire        id_written,
  input  wire [3:0]  id_written_slot,

  output wire [2:0]  gain,
  output wire [15:0] slot_enable,
  output wire        status_busy,

  output reg  [31:0] st_tdata,
  output reg         st_tvalid,
  output wire        st_tlast,
  input  wire        st_tready
);

  localparam ADDRESS_ID = 8'h00;
  localparam ADDRESS_GAIN = 8'h01;
  localparam ADDRESS_SLOT_ENABLE = 8'h02;
  localparam ADDRESS_IDS_ACCEPTED = 8'h03;
  localparam ADDRESS_IDS_WRITTEN = 8'h04;
  localparam ADDRESS_ERRORS = 8'h05;
  localparam ADDRESS_STATUS = 8'h06;

  localparam [31:0] BLOCK_ID = 32'h4257_4501;

  // configuration, gated by its writes; the reset opens the gate
  reg [2:0]  gain_value;
  reg [15:0] slot_enable_value;
  wire       config_clk;

  wire gain_write = write_valid & (write_address == ADDRESS_GAIN);
  wire slot_enable_write = write_valid & (write_address == ADDRESS_SLOT_ENABLE);

  bwe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | gain_write | slot_enable_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (reset) begin
      gain_value <= 3'd0;
      slot_enable_value <= 16'hFFFF;
    end else begin
      if (gain_write) begin
        gain_value <= write_data[2:0];
      end
      if (slot_enable_write) begin
        slot_enable_value <= write_data[15:0];
      end
    end
  end

  wire unused_bits = ^write_data[31:16];

  assign gain = gain_value;
  assign slot_enable = slot_enable_value;

  // counters
  reg [31:0] ids_accepted;
  reg [31:0] ids_written;
  reg [7:0]  count_errors;
  reg [7:0]  disabled_slots;
  reg [7:0]  short_packets;
  reg [7:0]  type_errors;
  reg [3:0]  last_slot;

  always @(posedge clk) begin
    if (reset) begin
      ids_accepted <= 32'd0;
    end else if (id_accepted) begin
      ids_accepted <= ids_accepted + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ids_written <= 32'd0;
      last_slot <= 4'd0;
    end else if (id_written) begin
      ids_written <= ids_written + 32'd1;
      last_slot <= id_written_slot;
    end
  end

  // error counters stop at 255
  always @(posedge clk) begin
    if (reset) begin
      count_errors <= 8'd0;
      disabled_slots <= 8'd0;
      short_packets <= 8'd0;
      type_errors <= 8'd0;
    end else begin
      if (count_error & (count_errors != 8'hFF)) begin
        count_errors <= count_errors + 8'd1;
      end
      if (disabled_slot & (disabled_slots != 8'hFF)) begin
        disabled_slots <= disabled_slots + 8'd1;
      end
      if (short_packet & (short_packets != 8'hFF)) begin
        short_packets <= short_packets + 8'd1;
      end
      if (type_error & (type_errors != 8'hFF)) begin
        type_errors <= type_errors + 8'd1;
      end
    end
  end

  // read mux
  wire in_flight = ids_accepted != ids_written;
  reg [31:0] read_value;

  always @(*) begin
    case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_GAIN: read_value = {29'd0, gain_value};
      ADDRESS_SLOT_ENABLE: read_value = {16'd0, slot_enable_value};
      ADDRESS_IDS_ACCEPTED: read_value = ids_accepted;
      ADDRESS_IDS_WRITTEN: read_value = ids_written;
      ADDRESS_ERRORS: read_value = {type_errors, short_packets, disabled_slots, count_errors};
      ADDRESS_STATUS: read_value = {24'd0, last_slot, 3'd0, in_flight};
      default: read_value = 32'd0;
    endcase
  end

  // status port, the beat holds until taken
  always @(posedge clk) begin
    if (reset) begin
      st_tvalid <= 1'b0;
    end else if (read_valid) begin
      st_tvalid <= 1'b1;
    end else if (st_tready) begin
      st_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      st_tdata <= 32'd0;
    end else if (read_valid) begin
      st_tdata <= read_value;
    end
  end

  assign st_tlast = st_tvalid;
  assign status_busy = st_tvalid;

endmodule
