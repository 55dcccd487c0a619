`timescale 1ns/1ps

module tb_weights;

  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_STREAM = 1;
  localparam int ENGINE_RANDOM = 2;

  localparam int READ_IDLE = 0;
  localparam int READ_ORDER = 1;
  localparam int READ_PAIR = 2;
  localparam int READ_RANDOM = 3;
  localparam int READ_CHASE = 4;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [9:0]   line_address = '0;
  logic [127:0] line_data = '0;
  logic         line_last = 1'b0;
  logic         id_written;
  logic [3:0]   id_written_slot;
  logic         bf_req_valid = 1'b0;
  logic [9:0]   bf_req_addr = '0;
  logic         bf_rsp_valid;
  logic [127:0] bf_rsp_data;

  always #0.5 clk = ~clk;

  bwe_weights dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_address    (line_address),
    .line_data       (line_data),
    .line_last       (line_last),
    .id_written      (id_written),
    .id_written_slot (id_written_slot),
    .bf_req_valid    (bf_req_valid),
    .bf_req_addr     (bf_req_addr),
    .bf_rsp_valid    (bf_rsp_valid),
    .bf_rsp_data     (bf_rsp_data)
  );

  // macro pins
  wire [7:0] bank_ce = {dut.u_bank_7.chip_enable, dut.u_bank_6.chip_enable, dut.u_bank_5.chip_enable, dut.u_bank_4.chip_enable,
                        dut.u_bank_3.chip_enable, dut.u_bank_2.chip_enable, dut.u_bank_1.chip_enable, dut.u_bank_0.chip_enable};
  wire [7:0] bank_we = {dut.u_bank_7.write_enable, dut.u_bank_6.write_enable, dut.u_bank_5.write_enable, dut.u_bank_4.write_enable,
                        dut.u_bank_3.write_enable, dut.u_bank_2.write_enable, dut.u_bank_1.write_enable, dut.u_bank_0.write_enable};
  wire [7:0] bank_address [0:7];
  wire [63:0] bank_wd [0:7];

  assign bank_address[0] = dut.u_bank_0.address;
  assign bank_address[1] = dut.u_bank_1.address;
  assign bank_address[2] = dut.u_bank_2.address;
  assign bank_address[3] = dut.u_bank_3.address;
  assign bank_address[4] = dut.u_bank_4.address;
  assign bank_address[5] = dut.u_bank_5.address;
  assign bank_address[6] = dut.u_bank_6.address;
  assign bank_address[7] = dut.u_bank_7.address;
  assign bank_wd[0] = dut.u_bank_0.write_data;
  assign bank_wd[1] = dut.u_bank_1.write_data;
  assign bank_wd[2] = dut.u_bank_2.write_data;
  assign bank_wd[3] = dut.u_bank_3.write_data;
  assign bank_wd[4] = dut.u_bank_4.write_data;
  assign bank_wd[5] = dut.u_bank_5.write_data;
  assign bank_wd[6] = dut.u_bank_6.write_data;
  assign bank_wd[7] = dut.u_bank_7.write_data;

  // shadow state
  typedef struct {
    int           id;
    logic [9:0]   address;
    logic [127:0] data;
  } line_t;

  typedef struct {
    bit           valid;
    logic [9:0]   address;
    logic [127:0] allowed [$];
  } request_t;

  logic [127:0] committed [1024];
  bit           committed_known [1024];
  line_t        pending [1024][$];
  line_t        outstanding [$];

  int           id_slot [int];
  int           id_accepted [int];
  int           id_remaining [int];
  bit           id_last_seen [int];
  int           id_complete_edge [int];
  line_t        id_lines [int][$];
  int           flight [$];

  request_t     expect_pipe [4];

  // engine model
  int           engine_mode = ENGINE_IDLE;
  int           engine_gap_percent = 0;
  int           engine_ids_left = 0;
  int           engine_id = 0;
  int           engine_index = 0;
  int           engine_slot = 0;
  int           engine_next_slot = 0;

  // beamformer model
  int           read_mode = READ_IDLE;
  int           read_pair = 0;
  int           read_percent = 100;
  logic [9:0]   read_next = '0;

  // figures
  longint       edge_count = 0;
  int           errors = 0;
  int           responses = 0;
  int           responses_open = 0;
  int           responses_new = 0;
  int           writes = 0;
  int           double_write_edges = 0;
  int           ids_written = 0;
  int           stall_cycles = 0;
  int           ready_low_cycles = 0;
  int           max_outstanding = 0;
  int           max_entries = 0;
  int           pair_writes [4];
  bit           reset_previous = 1'b0;
  bit           powered = 1'b0;

  function automatic logic [9:0] engine_address(int slot, int index);
    int column;
    int k2;
    column = (index / 8) + 8 * (index % 2);
    k2 = (index / 2) % 4;
    return {slot[3:0], column[3:0], k2[1:0]};
  endfunction

  function automatic logic [127:0] random_line();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // flops hold no defined state before the first reset edge
  task automatic fail(string message);
    if (!powered) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic bit contains(logic [127:0] list [$], logic [127:0] value);
    foreach (list[i]) begin
      if (list[i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // checks and stimulus at every edge, on the values before the edge
  always @(posedge clk) begin
    logic [7:0]   ce;
    logic [7:0]   we;
    bit           reset_now;
    request_t     request;
    int           entries;

    edge_count++;
    ce = bank_ce;
    we = bank_we;
    reset_now = reset;

    // the write issued before the reset edge completes at that edge, and none follows it
    if (reset_previous && (ce & we) != 8'd0) begin
      fail("bank written during reset");
    end
    reset_previous = reset_now;

    // at most two lines per edge, and an entry is free at every edge that writes one
    if ($countones(ce & we) > 4) begin
      fail("more than two lines written at one edge");
    end
    if ($countones(ce & we) == 4 && powered) begin
      double_write_edges++;
    end
    if ((ce & we) != 8'd0 && !reset_now && line_ready !== 1'b1) begin
      fail("line_ready low at an edge that writes a line");
    end

    // bank writes
    for (int p = 0; p < 4; p++) begin
      if (ce[2*p] !== ce[2*p+1] || we[2*p] !== we[2*p+1] || bank_address[2*p] !== bank_address[2*p+1]) begin
        fail($sformatf("pair %0d halves differ in control", p));
      end
      if (ce[2*p] === 1'b1 && we[2*p] === 1'b1) begin
        logic [9:0]   address;
        logic [127:0] data;
        int           found;

        address = {bank_address[2*p], p[1:0]};
        data = {bank_wd[2*p+1], bank_wd[2*p]};
        found = -1;
        foreach (outstanding[i]) begin
          if (found < 0 && outstanding[i].address == address) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("write of line %03x that is not queued", address));
        end
        else if (outstanding[found].data !== data) begin
          fail($sformatf("write of line %03x with wrong data", address));
        end
        else begin
          int id;
          id = outstanding[found].id;
          id_remaining[id]--;
          if (id_last_seen[id] && id_remaining[id] == 0) begin
            id_complete_edge[id] = int'(edge_count);
          end
          outstanding.delete(found);
        end
        if (powered) begin
          writes++;
          pair_writes[p]++;
        end
      end
    end

    // reads own their pair in the access cycle
    if (expect_pipe[1].valid) begin
      int p;
      p = expect_pipe[1].address[1:0];
      if (ce[2*p] !== 1'b1 || we[2*p] !== 1'b0 || bank_address[2*p] !== expect_pipe[1].address[9:2]) begin
        fail($sformatf("read access of line %03x not on the pair pins", expect_pipe[1].address));
      end
    end

    // beam ID completion
    if (flight.size() > 0 && id_complete_edge.exists(flight[0]) && edge_count > id_complete_edge[flight[0]] + 2 && id_written !== 1'b1) begin
      fail($sformatf("id_written late for beam ID %0d", flight[0]));
      id_complete_edge[flight[0]] = int'(edge_count);
    end
    if (id_written === 1'b1) begin
      if (flight.size() == 0) begin
        fail("id_written without a beam ID in flight");
      end
      else begin
        int id;
        id = flight.pop_front();
        if (!id_last_seen[id] || id_remaining[id] != 0 || id_accepted[id] != 64) begin
          fail($sformatf("id_written for beam ID %0d with %0d of %0d lines written", id, id_accepted[id] - id_remaining[id], id_accepted[id]));
        end
        if (id_written_slot !== id_slot[id][3:0]) begin
          fail($sformatf("id_written_slot %0d, expected %0d", id_written_slot, id_slot[id]));
        end
        foreach (id_lines[id][i]) begin
          logic [9:0] address;
          address = id_lines[id][i].address;
          committed[address] = id_lines[id][i].data;
          committed_known[address] = 1'b1;
          for (int j = pending[address].size() - 1; j >= 0; j--) begin
            if (pending[address][j].id <= id) begin
              pending[address].delete(j);
            end
          end
        end
        ids_written++;
      end
    end
    else if (id_written !== 1'b0) begin
      fail("id_written unknown");
    end

    // responses
    if (bf_rsp_valid !== expect_pipe[3].valid) begin
      fail($sformatf("bf_rsp_valid %b, expected %b", bf_rsp_valid, expect_pipe[3].valid));
    end
    else if (expect_pipe[3].valid) begin
      if (!contains(expect_pipe[3].allowed, bf_rsp_data)) begin
        fail($sformatf("response for line %03x is neither the old nor a new line", expect_pipe[3].address));
      end
      if (expect_pipe[3].allowed.size() > 1) begin
        responses_open++;
        if (bf_rsp_data !== expect_pipe[3].allowed[0]) begin
          responses_new++;
        end
      end
      responses++;
    end

    // line accepted
    if (line_valid === 1'b1 && line_ready === 1'b1) begin
      line_t line;
      line.id = engine_id;
      line.address = line_address;
      line.data = line_data;
      outstanding.push_back(line);
      pending[line_address].push_back(line);
      id_lines[engine_id].push_back(line);
      id_accepted[engine_id]++;
      id_remaining[engine_id]++;
      if (line_last) begin
        id_last_seen[engine_id] = 1'b1;
        if (!reset_now) begin
          flight.push_back(engine_id);
        end
      end
    end
    if (line_valid === 1'b1 && line_ready !== 1'b1) begin
      stall_cycles++;
    end
    if (line_ready !== 1'b1 && !reset_now) begin
      ready_low_cycles++;
    end

    // request sampled
    request.valid = 1'b0;
    request.address = bf_req_addr;
    request.allowed = {};
    if (bf_req_valid && !reset_now) begin
      request.valid = 1'b1;
      if (committed_known[bf_req_addr]) begin
        request.allowed.push_back(committed[bf_req_addr]);
      end
      foreach (pending[bf_req_addr][i]) begin
        request.allowed.push_back(pending[bf_req_addr][i].data);
      end
    end
    expect_pipe[3] = expect_pipe[2];
    expect_pipe[2] = expect_pipe[1];
    expect_pipe[1] = expect_pipe[0];
    expect_pipe[0] = request;

    // core reset drops queued lines, beam IDs in flight and requests in the pipeline
    if (reset_now) begin
      outstanding = {};
      flight = {};
      for (int i = 0; i < 4; i++) begin
        expect_pipe[i].valid = 1'b0;
      end
    end

    if (outstanding.size() > max_outstanding) begin
      max_outstanding = outstanding.size();
    end
    entries = $countones(dut.u_queue.entry_valid);
    if (entries > max_entries) begin
      max_entries = entries;
    end

    powered |= reset_now;

    // next line
    if (reset_now) begin
      line_valid <= 1'b0;
      engine_index = 0;
      engine_id++;
      engine_slot = engine_next_slot;
      engine_next_slot = $urandom_range(0, 15);
    end
    else if (!(line_valid === 1'b1 && line_ready !== 1'b1)) begin
      if (line_valid === 1'b1) begin
        engine_index++;
        if (engine_index == 64) begin
          engine_index = 0;
          engine_id++;
          engine_ids_left--;
          engine_slot = engine_next_slot;
          engine_next_slot = $urandom_range(0, 15);
        end
      end
      if (engine_mode != ENGINE_IDLE && engine_ids_left > 0 && (engine_mode == ENGINE_STREAM || $urandom_range(0, 99) >= engine_gap_percent)) begin
        if (engine_index == 0) begin
          id_slot[engine_id] = engine_slot;
          id_accepted[engine_id] = 0;
          id_remaining[engine_id] = 0;
          id_last_seen[engine_id] = 1'b0;
        end
        line_valid <= 1'b1;
        line_address <= engine_address(engine_slot, engine_index);
        line_data <= random_line();
        line_last <= engine_index == 63;
      end
      else begin
        line_valid <= 1'b0;
      end
    end

    // next request
    case (read_mode)
      READ_ORDER: begin
        bf_req_valid <= 1'b1;
        bf_req_addr <= read_next;
        read_next <= read_next + 10'd1;
      end
      READ_PAIR: begin
        bf_req_valid <= 1'b1;
        bf_req_addr <= {8'($urandom), read_pair[1:0]};
      end
      READ_RANDOM: begin
        bf_req_valid <= $urandom_range(0, 99) < read_percent;
        bf_req_addr <= 10'($urandom);
      end
      READ_CHASE: begin
        bf_req_valid <= $urandom_range(0, 99) < read_percent;
        bf_req_addr <= (outstanding.size() != 0 && $urandom_range(0, 1) == 1) ? outstanding[$urandom_range(0, outstanding.size() - 1)].address : line_address;
      end
      default: begin
        bf_req_valid <= 1'b0;
      end
    endcase
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain();
    int limit;
    limit = 0;
    while ((engine_ids_left > 0 || outstanding.size() != 0 || flight.size() != 0 || line_valid) && limit < 100000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 100000) begin
      fail("drain timed out");
    end
    run_cycles(8);
  endtask

  task automatic stream(int mode, int ids, int gap_percent);
    engine_mode = mode;
    engine_gap_percent = gap_percent;
    engine_ids_left = ids;
  endtask

  task automatic reset_counters();
    stall_cycles = 0;
    ready_low_cycles = 0;
    max_outstanding = 0;
    max_entries = 0;
    for (int p = 0; p < 4; p++) begin
      pair_writes[p] = 0;
    end
  endtask

  task automatic read_all();
    read_next <= '0;
    read_mode = READ_ORDER;
    run_cycles(1024);
    read_mode = READ_IDLE;
    run_cycles(8);
  endtask

  task automatic check_banks_exact();
    int loose;
    loose = 0;
    for (int address = 0; address < 1024; address++) begin
      if (!committed_known[address] || pending[address].size() != 0) begin
        loose++;
      end
    end
    if (loose != 0) begin
      fail($sformatf("%0d lines are not settled before the read-back", loose));
    end
    read_all();
  endtask

  initial begin
    int order_ids;
    int start_edge;
    int ids_before;

    for (int address = 0; address < 1024; address++) begin
      committed_known[address] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      expect_pipe[i].valid = 1'b0;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // fill every slot, no reads
    engine_slot = 0;
    for (int slot = 0; slot < 16; slot++) begin
      engine_next_slot = (slot + 1) % 16;
      stream(ENGINE_STREAM, 1, 0);
      wait_drain();
    end
    $display("fill: %0d beam IDs written, %0d lines, max lines queued %0d", ids_written, writes, max_outstanding);
    check_banks_exact();
    $display("read-back after fill: %0d responses", responses);

    // address-order reads with lines streaming, each read phase
    order_ids = 0;
    for (int phase = 0; phase < 4; phase++) begin
      reset_counters();
      ids_before = ids_written;
      read_next <= '0;
      read_mode = READ_ORDER;
      run_cycles(4 + phase);
      start_edge = int'(edge_count);
      stream(ENGINE_STREAM, 12, 0);
      while (engine_ids_left > 0) begin
        @(posedge clk);
      end
      read_mode = READ_IDLE;
      wait_drain();
      order_ids += ids_written - ids_before;
      $display("address-order phase %0d: %0d beam IDs in %0d cycles, stalls %0d, line_ready low %0d, max lines queued %0d, max entries %0d",
               phase, ids_written - ids_before, int'(edge_count) - start_edge, stall_cycles, ready_low_cycles, max_outstanding, max_entries);
      $display("FIGURE weights_order_max_entries_phase%0d %0d", phase, max_entries);
      if (stall_cycles != 0 || ready_low_cycles != 0 || max_entries >= 4) begin
        fail($sformatf("queue filled in address-order traffic, phase %0d", phase));
      end
      if (ids_written - ids_before != 12) begin
        fail("beam IDs missing in address-order traffic");
      end
    end

    // reads of one pair every cycle
    for (int p = 0; p < 4; p++) begin
      reset_counters();
      read_pair = p;
      read_mode = READ_PAIR;
      run_cycles(4);
      stream(ENGINE_STREAM, 2, 0);
      run_cycles(400);
      if (pair_writes[p] != 0) begin
        fail($sformatf("pair %0d written while it is read every cycle", p));
      end
      $display("pair %0d read every cycle: writes per pair %0d %0d %0d %0d, stalls %0d, max entries %0d",
               p, pair_writes[0], pair_writes[1], pair_writes[2], pair_writes[3], stall_cycles, max_entries);
      if (pair_writes[(p + 1) % 4] == 0 || pair_writes[(p + 2) % 4] == 0 || pair_writes[(p + 3) % 4] == 0) begin
        fail("other pairs did not proceed");
      end
      read_mode = READ_IDLE;
      wait_drain();
    end
    check_banks_exact();

    // random traffic
    reset_counters();
    read_percent = 60;
    read_mode = READ_RANDOM;
    stream(ENGINE_RANDOM, 24, 30);
    wait_drain();
    read_mode = READ_IDLE;
    run_cycles(8);
    $display("random traffic: %0d beam IDs written so far, max entries %0d, stalls %0d", ids_written, max_entries, stall_cycles);

    // reads of lines that are queued or being offered
    read_mode = READ_CHASE;
    read_percent = 70;
    stream(ENGINE_RANDOM, 8, 20);
    while (engine_ids_left > 0) begin
      @(posedge clk);
    end
    read_mode = READ_IDLE;
    wait_drain();
    run_cycles(8);
    $display("reads of queued lines: %0d responses with a pending write so far, %0d of them new", responses_open, responses_new);
    if (responses_open == 0 || responses_new == 0 || responses_new == responses_open) begin
      fail("reads of queued lines did not see both old and new lines");
    end

    // core reset in mid-traffic
    for (int trial = 0; trial < 40; trial++) begin
      int length;
      length = $urandom_range(1, 6);
      read_next <= 10'($urandom);
      read_mode = (trial % 2 == 0) ? READ_ORDER : READ_RANDOM;
      read_percent = 80;
      stream((trial % 3 == 0) ? ENGINE_RANDOM : ENGINE_STREAM, 2, 20);
      run_cycles($urandom_range(1, 150));
      reset <= 1'b1;
      run_cycles(length);
      reset <= 1'b0;
      run_cycles($urandom_range(0, 3));
      stream(ENGINE_STREAM, 1, 0);
      while (engine_ids_left > 0) begin
        @(posedge clk);
      end
      read_mode = READ_IDLE;
      wait_drain();
    end
    $display("reset trials: 40, beam IDs written so far %0d", ids_written);

    // settle every slot again and read back
    reset_counters();
    engine_slot = 0;
    for (int slot = 0; slot < 16; slot++) begin
      engine_next_slot = (slot + 1) % 16;
      stream(ENGINE_STREAM, 1, 0);
      wait_drain();
    end
    check_banks_exact();

    if (double_write_edges == 0) begin
      fail("no edge wrote two lines");
    end

    $display("FIGURE weights_double_write_edges %0d", double_write_edges);
    $display("FIGURE weights_responses %0d", responses);
    $display("FIGURE weights_line_writes %0d", writes);
    $display("FIGURE weights_ids_written %0d", ids_written);
    if (errors == 0) begin
      $display("PASS tb_weights");
    end
    else begin
      $display("FAIL tb_weights: %0d errors", errors);
    end
    $finish;
  end

endmodule
