`timescale 1ns/1ps
module bwe_smoke_tb;

  reg core_clk = 1'b0;
  reg fh_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fh_rst_n = 1'b0;

  initial begin
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.337;
    forever #1.28 fh_clk = ~fh_clk;
  end

  reg  [63:0]  fh_tdata = 64'd0;
  reg          fh_tvalid = 1'b0;
  reg          fh_tlast = 1'b0;
  wire         fh_tready;
  reg          bf_req_valid = 1'b0;
  reg  [9:0]   bf_req_addr = 10'd0;
  wire         bf_rsp_valid;
  wire [127:0] bf_rsp_data;
  wire [31:0]  st_tdata;
  wire         st_tvalid;
  wire         st_tlast;
  reg          st_tready = 1'b1;
  wire [19:0]  scan_out;

  bwe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fh_clk       (fh_clk),
    .fh_rst_n     (fh_rst_n),
    .fh_tdata     (fh_tdata),
    .fh_tvalid    (fh_tvalid),
    .fh_tlast     (fh_tlast),
    .fh_tready    (fh_tready),
    .bf_req_valid (bf_req_valid),
    .bf_req_addr  (bf_req_addr),
    .bf_rsp_valid (bf_rsp_valid),
    .bf_rsp_data  (bf_rsp_data),
    .st_tdata     (st_tdata),
    .st_tvalid    (st_tvalid),
    .st_tlast     (st_tlast),
    .st_tready    (st_tready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  integer errors = 0;
  integer inject = 0;

  task automatic fail(input string message);
    begin
      if (errors < 20) $display("FAIL %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // decoder side
  task automatic send(input reg [63:0] data, input reg last);
    begin
      @(negedge fh_clk);
      fh_tdata = data;
      fh_tlast = last;
      fh_tvalid = 1'b1;
      @(posedge fh_clk);
      while (!fh_tready) @(posedge fh_clk);
      #0.1;
      fh_tvalid = 1'b0;
    end
  endtask

  task automatic read_register(input integer address, output reg [31:0] value);
    integer cycles;
    begin
      send({4'd3, 52'd0, address[7:0]}, 1'b1);
      cycles = 0;
      @(posedge core_clk);
      while (!(st_tvalid && st_tready) && cycles < 200) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      value = st_tdata;
      if (cycles >= 200) fail("no status beat");
    end
  endtask

  // beamformer reads of one slot, in address order, checked against one value
  task automatic check_slot(input integer slot, input reg [31:0] weight);
    integer line;
    integer answered;
    begin
      answered = 0;
      fork
        begin
          for (line = 0; line < 64; line = line + 1) begin
            @(negedge core_clk);
            bf_req_valid = 1'b1;
            bf_req_addr = {slot[3:0], line[5:0]};
          end
          @(negedge core_clk);
          bf_req_valid = 1'b0;
        end
        begin
          repeat (80) begin
            @(negedge core_clk);
            if (bf_rsp_valid) begin
              answered = answered + 1;
              if (bf_rsp_data != {4{weight}} ^ ((inject != 0 && answered == 10) ? 128'h1 : 128'h0)) begin
                fail($sformatf("line data %h, expected four lanes of %h", bf_rsp_data, weight));
              end
            end
          end
        end
      join
      if (answered != 64) fail($sformatf("%0d of 64 lines answered", answered));
    end
  endtask

  // edge counting as in the FIFO testbench: the monitors see what the
  // synchronizer flops sample; aligned runs change the pin 1 ps after an edge
  // and count that edge as the one the first flop missed
  integer counting = 0;
  integer watch_level = 0;
  integer watch_fh_pin = 0;
  integer core_edges = 0;
  integer fh_edges = 0;
  integer align = 0;

  wire watched_pin = (watch_fh_pin != 0) ? fh_rst_n : core_rst_n;

  always @(posedge core_clk) begin
    if (counting != 0 && watched_pin == watch_level[0]) core_edges = core_edges + 1;
  end

  always @(posedge fh_clk) begin
    if (counting != 0 && watched_pin == watch_level[0]) fh_edges = fh_edges + 1;
  end

  // outputs are read at the falling edge, after the rising edge just counted
  integer bf_low_from = -1;
  integer st_low_from = -1;
  integer ready_low_from = -1;
  integer rsp_since = -1;
  integer first_answered = -1;

  always @(negedge core_clk) begin
    if (counting != 0 && watch_level == 0 && core_edges > 0) begin
      if (bf_rsp_valid) bf_low_from = -1;
      else if (bf_low_from < 0) bf_low_from = core_edges + ((align == 2) ? 1 : 0);
      if (st_tvalid) st_low_from = -1;
      else if (st_low_from < 0) st_low_from = core_edges + ((align == 2) ? 1 : 0);
    end
    if (counting != 0 && watch_level == 1 && core_edges > 0) begin
      // a response after edge m answers the request sampled at edge m - 3
      if (bf_rsp_valid && first_answered < 0) first_answered = core_edges - 3 + ((align == 2) ? 1 : 0);
      if (!bf_rsp_valid && first_answered >= 0) fail("a request after the first answered one was not answered");
    end
  end

  always @(negedge fh_clk) begin
    if (counting != 0 && watch_level == 0 && fh_edges > 0) begin
      if (fh_tready) ready_low_from = -1;
      else if (ready_low_from < 0) ready_low_from = fh_edges + ((align == 1) ? 1 : 0);
    end
  end

  task automatic start_count(input integer level, input integer fh_pin);
    begin
      if (align == 1) @(posedge fh_clk);
      if (align == 2) @(posedge core_clk);
      if (align != 0) #0.001;
      watch_level = level;
      watch_fh_pin = fh_pin;
      core_edges = 0;
      fh_edges = 0;
      bf_low_from = -1;
      st_low_from = -1;
      ready_low_from = -1;
      first_answered = -1;
      counting = 1;
    end
  endtask

  // requests in every cycle around a core reset, a status beat pending
  task automatic core_reset_pulse(output integer bf_edge, output integer st_edge,
                                  output integer ready_edge, output integer answer_edge);
    reg [31:0] value;
    begin
      repeat (5) @(negedge core_clk);
      st_tready = 1'b0;
      send({4'd3, 52'd0, 8'h00}, 1'b1);
      repeat (40) @(posedge core_clk);
      if (!st_tvalid) fail("status beat not pending before the reset");
      @(negedge core_clk);
      bf_req_valid = 1'b1;
      bf_req_addr = 10'h080;
      repeat (10) @(posedge core_clk);
      start_count(0, 0);
      core_rst_n = 1'b0;
      #64;
      counting = 0;
      bf_edge = bf_low_from;
      st_edge = st_low_from;
      ready_edge = ready_low_from;
      start_count(1, 0);
      core_rst_n = 1'b1;
      #40;
      counting = 0;
      answer_edge = first_answered;
      bf_req_valid = 1'b0;
      st_tready = 1'b1;
      repeat (20) @(posedge core_clk);
      read_register(8'h01, value);
      if (value != 0) fail("GAIN not back to 0 after the core reset");
    end
  endtask

  integer bf_edge;
  integer st_edge;
  integer ready_edge;
  integer answer_edge;
  integer fh_ready_edge;
  reg [31:0] value;
  integer cycles;

  initial begin
    if ($test$plusargs("inject")) inject = 1;
    #100;
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    read_register(8'h00, value);
    if (value != 32'h4257_4501) fail($sformatf("ID %h", value));

    // one beam of 16384 at index 0 gives 64 in every weight
    send({4'd1, 46'd0, 6'd1, 4'd7, 4'd2}, 1'b0);
    send({38'd0, 9'd0, 9'd128, 8'h00}, 1'b1);
    value = 0;
    cycles = 0;
    while (value != 1 && cycles < 40) begin
      read_register(8'h04, value);
      cycles = cycles + 1;
    end
    if (value != 1) fail("beam ID not written");
    check_slot(2, 32'h0000_0040);

    // core reset, random phase then the slowest case on each clock
    for (align = 0; align < 3; align = align + 1) begin
      core_reset_pulse(bf_edge, st_edge, ready_edge, answer_edge);
      $display("EDGES core reset, %s: bf_rsp_valid 0 from core edge %0d, st_tvalid 0 from core edge %0d, fh_tready 0 from fh edge %0d; after the rise the first request answered is sampled at core edge %0d",
               align == 0 ? "random phase" : align == 1 ? "slowest fh" : "slowest core", bf_edge, st_edge, ready_edge, answer_edge);
      if (align == 2 && (bf_edge != 4 || st_edge != 4 || answer_edge != 4)) fail("core edges differ from the interface page");
      if (align == 1 && ready_edge != 4) fail("fh_tready edge differs from the interface page");
    end

    // fronthaul reset: fh_tready only, the beamformer and status ports keep working
    for (align = 0; align < 2; align = align + 1) begin
      repeat (5) @(negedge core_clk);
      st_tready = 1'b0;
      send({4'd3, 52'd0, 8'h02}, 1'b1);
      repeat (40) @(posedge core_clk);
      start_count(0, 1);
      fh_rst_n = 1'b0;
      #64;
      counting = 0;
      fh_ready_edge = ready_low_from;
      if (!st_tvalid || st_tdata != 32'h0000_FFFF) fail($sformatf("status beat lost in a fronthaul reset (%b %h)", st_tvalid, st_tdata));
      fh_rst_n = 1'b1;
      st_tready = 1'b1;
      $display("EDGES fh reset, %s: fh_tready 0 from fh edge %0d", align == 0 ? "random phase" : "slowest fh", fh_ready_edge);
      if (align == 1 && fh_ready_edge != 4) fail("fh_tready edge differs from the interface page");
      repeat (20) @(posedge core_clk);
    end
    check_slot(2, 32'h0000_0040);

    // a fronthaul reset drops a partly received beam ID; none of its beams reach the next one
    send({4'd1, 46'd0, 6'd32, 4'd7, 4'd5}, 1'b0);
    for (cycles = 0; cycles < 5; cycles = cycles + 1) begin
      send({6'd0, 9'd255, 9'd255, cycles[3:0], 4'h3, 6'd0, 9'd255, 9'd200, cycles[3:0], 4'h9}, 1'b0);
    end
    repeat (40) @(posedge core_clk);
    if (dut.u_parser.state != 2'd1) fail("parser not inside the beam ID before the fronthaul reset");
    @(negedge fh_clk);
    fh_rst_n = 1'b0;
    #64;
    fh_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    send({4'd1, 46'd0, 6'd1, 4'd7, 4'd5}, 1'b0);
    send({38'd0, 9'd0, 9'd128, 8'h00}, 1'b1);
    value = 0;
    cycles = 0;
    while (value != 1 && cycles < 40) begin
      read_register(8'h04, value);
      cycles = cycles + 1;
    end
    if (value != 1) fail("beam ID after the fronthaul reset not written");
    read_register(8'h03, value);
    if (value != 1) fail($sformatf("IDS_ACCEPTED %0d after a dropped beam ID, expected 1", value));
    check_slot(5, 32'h0000_0040);

    if (errors == 0) begin
      $display("PASS bwe smoke: ID read, one beam ID written and read back, core and fronthaul resets, beam ID dropped by a fronthaul reset");
      $finish;
    end else begin
      $fatal(1, "FAIL bwe smoke: %0d errors", errors);
    end
  end

  initial begin
    #20000;
    $fatal(1, "FAIL bwe smoke: time-out");
  end

endmodule
