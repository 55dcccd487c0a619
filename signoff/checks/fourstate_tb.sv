`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FH_PERIOD = 2.56;
  localparam real RESET_NS = 64.0;
  localparam real TIMEOUT_NS = 20000.0;
  localparam logic [31:0] REVISION_01_ID = 32'h4257_4501;

  localparam logic [3:0] TYPE_ID = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ENABLE = 8'h02;
  localparam logic [7:0] REG_ACCEPTED = 8'h03;
  localparam logic [7:0] REG_WRITTEN = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;

  // one beam of 128 * 2^7 = 16384 at grid index 0 gives every weight 64 at a gain of 0
  localparam logic [3:0] SLOT = 4'd5;
  localparam logic [3:0] EXPONENT = 4'd7;
  localparam logic [8:0] MANTISSA = 9'd128;
  localparam logic [31:0] WEIGHT = 32'h0000_0040;

  logic core_clk = 0;
  logic fh_clk = 0;
  logic core_rst_n = 0;
  logic fh_rst_n = 0;
  logic [63:0] fh_tdata = '0;
  logic fh_tvalid = 0;
  logic fh_tlast = 0;
  wire fh_tready;
  logic bf_req_valid = 0;
  logic [9:0] bf_req_addr = '0;
  wire bf_rsp_valid;
  wire [127:0] bf_rsp_data;
  wire [31:0] st_tdata;
  wire st_tvalid;
  wire st_tlast;
  logic st_tready = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  bwe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fh_clk(fh_clk),
    .fh_rst_n(fh_rst_n),
    .fh_tdata(fh_tdata),
    .fh_tvalid(fh_tvalid),
    .fh_tlast(fh_tlast),
    .fh_tready(fh_tready),
    .bf_req_valid(bf_req_valid),
    .bf_req_addr(bf_req_addr),
    .bf_rsp_valid(bf_rsp_valid),
    .bf_rsp_data(bf_rsp_data),
    .st_tdata(st_tdata),
    .st_tvalid(st_tvalid),
    .st_tlast(st_tlast),
    .st_tready(st_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit released = 0;
  bit scan_chains = 0;
  bit scan_noted = 0;
  longint core_edge = 0;
  logic [31:0] status_beats[$];
  longint response_due[$];
  int responses = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("fourstate: error at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks, first rising edges off the reset release at 64 ns
  initial begin
    #0.25;
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      fh_clk = 1;
      #(FH_PERIOD / 2.0);
      fh_clk = 0;
      #(FH_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk)
    core_edge++;

  // outputs are sampled at the falling edge, half a cycle away from every flop change
  always @(negedge core_clk) begin
    if (released) begin
      if ($isunknown(bf_rsp_valid))
        fail("bf_rsp_valid is X");
      if ($isunknown(st_tvalid))
        fail("st_tvalid is X");
      if ($isunknown(st_tlast))
        fail("st_tlast is X");
      if (scan_chains) begin
        if ($isunknown(scan_out) && !scan_noted) begin
          $display("fourstate: note: scan_out %b carries X from the chains and is not judged", scan_out);
          scan_noted = 1;
        end
      end
      else if (scan_out !== 20'd0)
        fail($sformatf("scan_out is %b, not 0", scan_out));

      if (st_tvalid === 1'b1 && st_tready === 1'b1) begin
        if ($isunknown(st_tdata))
          fail($sformatf("status beat %h has X", st_tdata));
        if (st_tlast !== 1'b1)
          fail("st_tlast is not 1 with st_tvalid");
        status_beats.push_back(st_tdata);
      end

      if (response_due.size() > 0 && response_due[0] == core_edge) begin
        void'(response_due.pop_front());
        if (bf_rsp_valid !== 1'b1)
          fail("bf_rsp_valid is not 1 in the fourth cycle after the request");
        else begin
          responses++;
          if ($isunknown(bf_rsp_data))
            fail($sformatf("response %h has X", bf_rsp_data));
          else if (bf_rsp_data !== {4{WEIGHT}})
            fail($sformatf("response %h, expected %h", bf_rsp_data, {4{WEIGHT}}));
        end
      end
      else if (bf_rsp_valid === 1'b1)
        fail("bf_rsp_valid without a request");
    end
  end

  always @(negedge fh_clk) begin
    if (released && $isunknown(fh_tready))
      fail("fh_tready is X");
  end

  // fronthaul beats, driven at the falling edge and transferred at the next
  // rising edge at which fh_tready was already 1
  task automatic send_beat(logic [63:0] data, logic last);
    logic ready;
    fh_tdata = data;
    fh_tvalid = 1;
    fh_tlast = last;
    forever begin
      ready = fh_tready;
      @(posedge fh_clk);
      @(negedge fh_clk);
      if (ready === 1'b1)
        break;
    end
    fh_tvalid = 0;
    fh_tlast = 0;
    fh_tdata = '0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int waited;
    int earlier;
    earlier = status_beats.size();
    @(negedge fh_clk);
    send_beat({TYPE_READ, 52'd0, address}, 1'b1);
    waited = 0;
    while (status_beats.size() == earlier && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (status_beats.size() == earlier) begin
      fail($sformatf("no status beat for the read of register %0d", address));
      value = 'x;
    end
    else
      value = status_beats[earlier];
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h", address, value, expected));
  endtask

  task automatic request_line(logic [9:0] address);
    @(negedge core_clk);
    bf_req_valid = 1;
    bf_req_addr = address;
    response_due.push_back(core_edge + 4);
    @(negedge core_clk);
    bf_req_valid = 0;
    bf_req_addr = '0;
  endtask

  initial begin
    logic [31:0] value;
    int polls;
    logic [31:0] block_id = REVISION_01_ID;
    scan_chains = $test$plusargs("scan_chains");

    // the ID of the revision under test
    void'($value$plusargs("block_id=%h", block_id));

    // both resets from time 0 for exactly the minimum length, inputs at 0
    #(RESET_NS - 0.1);
    if (fh_tready !== 1'b0)
      fail($sformatf("fh_tready is %b at the end of the reset", fh_tready));
    if (bf_rsp_valid !== 1'b0)
      fail($sformatf("bf_rsp_valid is %b at the end of the reset", bf_rsp_valid));
    if (st_tvalid !== 1'b0)
      fail($sformatf("st_tvalid is %b at the end of the reset", st_tvalid));
    #0.1;
    core_rst_n = 1;
    fh_rst_n = 1;
    released = 1;
    st_tready = 1;
    $display("fourstate: resets released at %0.3f ns", $realtime);

    // register reads
    expect_register(REG_ID, block_id);
    expect_register(REG_ENABLE, 32'h0000_ffff);
    expect_register(REG_ERRORS, 32'd0);

    // one beam ID of one beam
    @(negedge fh_clk);
    send_beat({TYPE_ID, 46'd0, 6'd1, EXPONENT, SLOT}, 1'b0);
    send_beat({38'd0, 9'd0, MANTISSA, 8'h00}, 1'b1);
    polls = 0;
    do begin
      read_register(REG_WRITTEN, value);
      polls++;
    end while (value === 32'd0 && polls < 40);
    if (value !== 32'd1)
      fail($sformatf("IDS_WRITTEN reads %h after %0d reads, expected 1", value, polls));
    expect_register(REG_ACCEPTED, 32'd1);
    $display("fourstate: beam ID written after %0d reads of IDS_WRITTEN, at %0.3f ns", polls, $realtime);

    // beamformer reads, one line of each bank pair
    request_line({SLOT, 4'd0, 2'd0});
    request_line({SLOT, 4'd0, 2'd1});
    request_line({SLOT, 4'd7, 2'd2});
    request_line({SLOT, 4'd15, 2'd3});
    repeat (8) @(negedge core_clk);
    if (responses != 4)
      fail($sformatf("%0d responses to 4 requests", responses));

    if (errors == 0) begin
      $display("fourstate: PASS, no X on the control outputs from the reset release to %0.3f ns, %0d status beats and %0d responses checked",
               $realtime, status_beats.size(), responses);
      $finish;
    end
    $display("fourstate: FAIL, %0d errors", errors);
    $fatal(1, "fourstate: failed");
  end

  initial begin
    #(TIMEOUT_NS);
    $display("fourstate: FAIL, time-out at %0.3f ns with %0d errors", $realtime, errors);
    $fatal(1, "fourstate: time-out");
  end

endmodule
