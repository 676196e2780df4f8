// Unit testbench of the lattice lanes and the shared reciprocal unit against vectors from the model.
module lane_tb;
  import mpc_pkg::*;

  parameter int LANES = 3;

  localparam int PERIOD_WORDS = 1 + 3 * STREAMS + 4 * STREAMS * STAGES;
  localparam int MAX_WORDS = 1 << 20;
  localparam int RECIP_PHASE = 400;       // cycles given to the direct reciprocal test

  // VECTORS
  logic [31:0] vectors [MAX_WORDS];
  int          recip_count;
  int          period_count;
  int          period_base;

  function automatic int slots_of(int lane);
    return (STREAMS - lane + LANES - 1) / LANES;
  endfunction

  function automatic int stage_word(int period, int stream, int stage, int item);
    return period_base + period * PERIOD_WORDS + 1 + 3 * STREAMS + 4 * (STAGES * stream + stage) + item;
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS STATE
  int  cycle = 0;                       // cycle within the period
  int  period = -1;                     // -1 is the reciprocal phase
  int  recip_cycle = 0;
  logic running = 1'b0;

  // DEVICES
  logic        load_valid [LANES];
  logic [1:0]  load_slot [LANES];
  logic [31:0] load_x [LANES];
  logic [31:0] load_e [LANES];
  logic        fetch_valid [LANES];
  logic [1:0]  fetch_slot [LANES];
  logic [3:0]  fetch_stage [LANES];
  logic        clear_start;
  logic        lane_l_valid [LANES];
  logic [31:0] lane_l_operand [LANES];
  logic        lane_s_valid [LANES];
  logic [31:0] lane_s_operand [LANES];
  logic        result_valid [LANES];
  logic [2:0]  result_stream [LANES];
  logic [31:0] result_y [LANES];
  logic [2:0]  bist_fail [LANES];

  logic        recip_l_valid;
  logic [31:0] recip_l_operand;
  logic        recip_s_valid;
  logic [31:0] recip_s_operand;
  logic [15:0] l_mant;
  logic [4:0]  l_shift;
  logic        l_out_valid;
  logic [15:0] s_mant;
  logic [4:0]  s_shift;
  logic        s_out_valid;
  logic        direct_valid;
  logic [31:0] direct_l_operand;
  logic [31:0] direct_s_operand;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mpc_lane #(.LANE(lane), .LANES(LANES)) dut (
      .clk(clk), .side_clk(clk), .rst_n(rst_n), .test_mode(1'b0),
      .load_valid(load_valid[lane]), .load_slot(load_slot[lane]), .load_x(load_x[lane]),
      .load_e(load_e[lane]),
      .fetch_valid(fetch_valid[lane]), .fetch_slot(fetch_slot[lane]), .fetch_stage(fetch_stage[lane]),
      .clear_start(clear_start),
      .recip_l_valid(lane_l_valid[lane]), .recip_l_operand(lane_l_operand[lane]),
      .recip_s_valid(lane_s_valid[lane]), .recip_s_operand(lane_s_operand[lane]),
      .recip_l_mant(l_mant), .recip_l_shift(l_shift), .recip_s_mant(s_mant), .recip_s_shift(s_shift),
      .result_valid(result_valid[lane]), .result_stream(result_stream[lane]), .result_y(result_y[lane]),
      .bist_clk(clk), .bist_en(1'b0),
      .bist_a_men(1'b0), .bist_a_wen(1'b0), .bist_a_ren(1'b0),
      .bist_b_men(1'b0), .bist_b_wen(1'b0), .bist_b_ren(1'b0),
      .bist_addr('0), .bist_din('0), .bist_expect('0),
      .bist_compare_a(1'b0), .bist_compare_b(1'b0), .bist_clear(1'b0),
      .bist_fail(bist_fail[lane])
    );
  end

  // Requests are ORed as in the core; the direct test drives both channels before the lanes run.
  always_comb begin
    recip_l_valid = direct_valid;
    recip_l_operand = direct_l_operand;
    recip_s_valid = direct_valid;
    recip_s_operand = direct_s_operand;
    for (int lane = 0; lane < LANES; lane++) begin
      recip_l_valid |= lane_l_valid[lane];
      recip_l_operand |= lane_l_operand[lane];
      recip_s_valid |= lane_s_valid[lane];
      recip_s_operand |= lane_s_operand[lane];
    end
  end

  mpc_recip recip (
    .clk(clk),
    .l_valid(recip_l_valid), .l_operand(recip_l_operand),
    .s_valid(recip_s_valid), .s_operand(recip_s_operand),
    .l_mant(l_mant), .l_shift(l_shift), .l_out_valid(l_out_valid),
    .s_mant(s_mant), .s_shift(s_shift), .s_out_valid(s_out_valid)
  );

  // SCHEDULE
  // Stream s is loaded in cycle 2 + s; lane k issues slot j, stage r in cycle 12 + 16r + 4j + k.
  function automatic int issue_cycle(int lane, int slot, int stage);
    return ROUND_START + ROUND_CYCLES * stage + 4 * slot + lane;
  endfunction

  logic normal_period;
  logic clear_period;

  assign clear_period = running && period >= 0 && vectors[period_base + period * PERIOD_WORDS] != 0;
  assign normal_period = running && period >= 0 && !clear_period;

  always_comb begin
    clear_start = clear_period && cycle == 0;
    direct_valid = running && period < 0 && recip_cycle < recip_count;
    direct_l_operand = direct_valid ? vectors[2 + 2 * recip_cycle] : '0;
    direct_s_operand = direct_valid ? vectors[2 + 2 * (recip_count - 1 - recip_cycle)] : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      load_valid[lane] = 1'b0;
      load_slot[lane] = '0;
      load_x[lane] = '0;
      load_e[lane] = '0;
      fetch_valid[lane] = 1'b0;
      fetch_slot[lane] = '0;
      fetch_stage[lane] = '0;
      if (normal_period && cycle >= 2 && cycle < 2 + STREAMS && (cycle - 2) % LANES == lane) begin
        load_valid[lane] = 1'b1;
        load_slot[lane] = 2'((cycle - 2) / LANES);
        load_x[lane] = vectors[period_base + period * PERIOD_WORDS + 1 + (cycle - 2)];
        load_e[lane] = vectors[period_base + period * PERIOD_WORDS + 1 + STREAMS + (cycle - 2)];
      end
      for (int slot = 0; slot < slots_of(lane); slot++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          if (normal_period && cycle + 3 == issue_cycle(lane, slot, stage)) begin
            fetch_valid[lane] = 1'b1;
            fetch_slot[lane] = 2'(slot);
            fetch_stage[lane] = 4'(stage);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      if (period < 0) begin
        recip_cycle <= recip_cycle + 1;
        if (recip_cycle == RECIP_PHASE - 1) begin
          period <= 0;
          cycle <= 0;
        end
      end else if (cycle == PERIOD_CYCLES - 1) begin
        cycle <= 0;
        period <= period + 1;
      end else begin
        cycle <= cycle + 1;
      end
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(logic condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL period %0d cycle %0d: %s", period, cycle, what);
      end
    end
  endtask

  // Direct reciprocal test: the operand of cycle c returns in cycle c + 5.
  always_ff @(posedge clk) begin
    if (running && period < 0 && recip_cycle >= RECIP_LATENCY && recip_cycle < recip_count + RECIP_LATENCY) begin
      int index;
      index = recip_cycle - RECIP_LATENCY;
      check(l_out_valid && {11'b0, l_shift, l_mant} == vectors[3 + 2 * index],
            $sformatf("channel L recip(%08x) = %0d, %0d", vectors[2 + 2 * index], l_mant, l_shift));
      check(s_out_valid && {11'b0, s_shift, s_mant} == vectors[3 + 2 * (recip_count - 1 - index)],
            $sformatf("channel S recip(%08x) = %0d, %0d", vectors[2 + 2 * (recip_count - 1 - index)],
                      s_mant, s_shift));
    end
  end

  // Lane outputs: reciprocal operands at issue + 4, reciprocal results seen at issue + 9, y at issue + 11.
  always_ff @(posedge clk) begin
    if (normal_period) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic expect_operand;
        logic expect_result;
        expect_operand = 1'b0;
        expect_result = 1'b0;
        for (int slot = 0; slot < slots_of(lane); slot++) begin
          for (int stage = 0; stage < STAGES; stage++) begin
            int stream;
            stream = slot * LANES + lane;
            if (cycle == issue_cycle(lane, slot, stage) + RECIP_OFFSET) begin
              expect_operand = 1'b1;
              check(lane_l_valid[lane] && lane_l_operand[lane] == vectors[stage_word(period, stream, stage, 0)],
                    $sformatf("stream %0d stage %0d Bn %08x, expected %08x", stream, stage,
                              lane_l_operand[lane], vectors[stage_word(period, stream, stage, 0)]));
              check(lane_s_valid[lane] && lane_s_operand[lane] == vectors[stage_word(period, stream, stage, 1)],
                    $sformatf("stream %0d stage %0d Fn %08x, expected %08x", stream, stage,
                              lane_s_operand[lane], vectors[stage_word(period, stream, stage, 1)]));
            end
            if (cycle == issue_cycle(lane, slot, stage) + RECIP_OFFSET + RECIP_LATENCY) begin
              check({11'b0, l_shift, l_mant} == vectors[stage_word(period, stream, stage, 2)] && l_out_valid,
                    $sformatf("stream %0d stage %0d recip(Bn)", stream, stage));
              check({11'b0, s_shift, s_mant} == vectors[stage_word(period, stream, stage, 3)] && s_out_valid,
                    $sformatf("stream %0d stage %0d recip(Fn)", stream, stage));
            end
            if (stage == STAGES - 1 && cycle == issue_cycle(lane, slot, stage) + 11) begin
              expect_result = 1'b1;
              check(result_valid[lane] && 32'(result_stream[lane]) == stream
                    && result_y[lane] == vectors[period_base + period * PERIOD_WORDS + 1 + 2 * STREAMS + stream],
                    $sformatf("stream %0d y %08x, expected %08x", stream, result_y[lane],
                              vectors[period_base + period * PERIOD_WORDS + 1 + 2 * STREAMS + stream]));
            end
          end
        end
        if (!expect_operand) begin
          check(!lane_l_valid[lane] && !lane_s_valid[lane] && lane_l_operand[lane] == 0 && lane_s_operand[lane] == 0,
                $sformatf("lane %0d reciprocal request outside its cycle", lane));
        end
        if (!expect_result) begin
          check(!result_valid[lane] && result_y[lane] == 0 && result_stream[lane] == 0,
                $sformatf("lane %0d result outside its cycle", lane));
        end
      end
    end
  end

  // Bank ports: no read of an address never written since reset, no read and write of one address in a
  // cycle, and no lane works during its clear pass.
  for (genvar lane = 0; lane < LANES; lane++) begin : bank_checks
    logic [255:0] written [3];
    logic         read [3];
    logic [7:0]   read_address [3];
    logic         write [3];
    logic [7:0]   write_address [3];

    assign read = '{lanes[lane].dut.reflection_read, lanes[lane].dut.energy_read, lanes[lane].dut.ladder_read};
    assign read_address = '{lanes[lane].dut.reflection_read_address, lanes[lane].dut.energy_read_address,
                            lanes[lane].dut.ladder_read_address};
    assign write = '{lanes[lane].dut.reflection_write, lanes[lane].dut.energy_write, lanes[lane].dut.ladder_write};
    assign write_address = '{lanes[lane].dut.reflection_write_address, lanes[lane].dut.energy_write_address,
                             lanes[lane].dut.ladder_write_address};

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (!rst_n) begin
          written[bank] <= '0;
        end else begin
          if (write[bank]) begin
            written[bank][write_address[bank]] <= 1'b1;
          end
          if (read[bank]) begin
            check(written[bank][read_address[bank]] == 1'b1,
                  $sformatf("lane %0d bank %0d reads unwritten address %0d", lane, bank, read_address[bank]));
            check(!(write[bank] && write_address[bank] == read_address[bank]),
                  $sformatf("lane %0d bank %0d reads and writes address %0d", lane, bank, read_address[bank]));
            check(!clear_period, $sformatf("lane %0d bank %0d read in a clear period", lane, bank));
          end
        end
      end
      check(bist_fail[lane] == 3'b000, $sformatf("lane %0d BIST fail without BIST", lane));
    end
  end

  // RECURRENCE
  // For each stage update and each loop value (f, b, y, g), the cycle after the issue in which the slot
  // register last showed a new value before the slot's next issue, plus one: the first issue cycle that could
  // read it. A value that the update leaves as it was is not counted.
  int absolute_cycle = 0;
  int recurrence_limit = 14;
  int recurrence_max [LANES][4];
  int recurrence_samples [LANES];

  always_ff @(posedge clk) begin
    absolute_cycle <= absolute_cycle + 1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : recurrence_watch
    localparam int SLOTS = (STREAMS - lane + LANES - 1) / LANES;

    logic [31:0] value [SLOTS][4];
    logic [31:0] last_value [SLOTS][4];
    int          shown [SLOTS][4];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      assign value[slot] = '{lanes[lane].dut.slot_f[slot], lanes[lane].dut.slot_b[slot],
                             lanes[lane].dut.slot_y[slot], {16'b0, lanes[lane].dut.slot_g[slot]}};
    end

    initial begin
      recurrence_samples[lane] = 0;
      for (int item = 0; item < 4; item++)
        recurrence_max[lane][item] = 0;
    end

    always @(posedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int item = 0; item < 4; item++) begin
          if (value[slot][item] !== last_value[slot][item])
            shown[slot][item] = absolute_cycle;
          last_value[slot][item] = value[slot][item];
        end
        for (int stage = 0; stage < STAGES; stage++) begin
          if (normal_period && cycle == issue_cycle(lane, slot, stage) + ROUND_CYCLES - 1) begin
            recurrence_samples[lane]++;
            for (int item = 0; item < 4; item++)
              if (shown[slot][item] > absolute_cycle - ROUND_CYCLES + 1
                  && shown[slot][item] - (absolute_cycle - ROUND_CYCLES + 1) + 1 > recurrence_max[lane][item])
                recurrence_max[lane][item] = shown[slot][item] - (absolute_cycle - ROUND_CYCLES + 1) + 1;
          end
        end
      end
    end
  end

  task automatic report_recurrence();
    int measured [4];
    int samples;
    int recurrence;
    samples = 0;
    measured = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      samples += recurrence_samples[lane];
      for (int item = 0; item < 4; item++)
        if (recurrence_max[lane][item] > measured[item])
          measured[item] = recurrence_max[lane][item];
    end
    recurrence = measured[0];
    for (int item = 1; item < 4; item++)
      if (measured[item] > recurrence)
        recurrence = measured[item];
    $display("recurrence: f %0d, b %0d, y %0d, g %0d cycles from the issue over %0d stage updates", measured[0],
             measured[1], measured[2], measured[3], samples);
    $display("FIGURE recurrence_cycles %0d", recurrence);
    check(samples > 0 && recurrence > 0, "no stage update measured for the recurrence");
    check(recurrence <= recurrence_limit,
          $sformatf("recurrence of %0d cycles, above %0d", recurrence, recurrence_limit));
  endtask

  // RUN
  initial begin
    string file;
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "vectors.hex";
    end
    void'($value$plusargs("recurrence_limit=%d", recurrence_limit));
    $readmemh(file, vectors);
    recip_count = int'(vectors[0]);
    period_count = int'(vectors[1]);
    period_base = 2 + 2 * recip_count;
    if (recip_count + RECIP_LATENCY >= RECIP_PHASE || period_base + period_count * PERIOD_WORDS > MAX_WORDS) begin
      $fatal(1, "vector file does not fit the testbench");
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    running <= 1'b1;
    wait (period == period_count);
    @(posedge clk);
    report_recurrence();
    $display("lane unit test, %0d lanes: %0d reciprocal operands, %0d sample periods", LANES, recip_count,
             period_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "lane unit test failed");
    end
    $finish;
  end

endmodule
