`timescale 1ns/1ps

module pool_gather_pair_tb;

  // STIMULUS
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         scan_en = 1'b0;
  logic [3:0]   result_valid = '0;
  logic [255:0] result_data [4];
  logic         bag_push = 1'b0;
  logic [14:0]  bag_number = 'x;
  logic         pool_ready = 1'bx;

  // OUTPUTS OF BOTH DESIGNS
  logic [3:0]   credit_rev3, credit_grade;
  logic         popped_rev3, popped_grade;
  logic         valid_rev3, valid_grade;
  logic [255:0] data_rev3, data_grade;
  logic [14:0]  bag_rev3, bag_grade;
  logic [1:0]   beat_rev3, beat_grade;

  pool_gather_rev3 u_rev3 (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .result_valid (result_valid),
      .result_data_0(result_data[0]),
      .result_data_1(result_data[1]),
      .result_data_2(result_data[2]),
      .result_data_3(result_data[3]),
      .result_credit(credit_rev3),
      .bag_push     (bag_push),
      .bag_number   (bag_number),
      .bag_popped   (popped_rev3),
      .pool_valid   (valid_rev3),
      .pool_ready   (pool_ready),
      .pool_data    (data_rev3),
      .pool_bag     (bag_rev3),
      .pool_beat    (beat_rev3)
  );

  pool_gather u_grade (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .result_valid (result_valid),
      .result_data_0(result_data[0]),
      .result_data_1(result_data[1]),
      .result_data_2(result_data[2]),
      .result_data_3(result_data[3]),
      .result_credit(credit_grade),
      .bag_push     (bag_push),
      .bag_number   (bag_number),
      .bag_popped   (popped_grade),
      .pool_valid   (valid_grade),
      .pool_ready   (pool_ready),
      .pool_data    (data_grade),
      .pool_bag     (bag_grade),
      .pool_beat    (beat_grade)
  );

  always #0.4165 clk = ~clk;

  // PHASES
  typedef enum int {POWER_UP, LEGAL, FREE, X_READY, X_RECOVERY} phase_t;
  phase_t phase = POWER_UP;
  int     ready_style = 0;  // 0 random 50%, 1 always, 2 rarely, 3 alternating, 4 long stalls
  int     cycle = 0;
  int     errors = 0;
  int     x_ready_differences = 0;

  // PARTITION AND BAG SOURCE MODELS
  int           credits [4];
  int           sent [4];
  int           bags_pushed = 0;
  int           bags_popped = 0;
  logic [255:0] expected_data [4][$];
  logic [14:0]  expected_bag [$];
  int           expected_beat = 0;
  bit           scoreboard = 1'b0;

  // COVERAGE
  int beats = 0;
  int bags = 0;
  int stalls_mid_bag = 0;
  int open_without_load = 0;
  int start_while_held = 0;
  int start_after_beat3 = 0;
  int resets_mid_bag = 0;
  int x_data_cycles = 0;

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word+:32] = $urandom;
    return value;
  endfunction

  function automatic logic next_ready();
    case (ready_style)
      0: return 1'($urandom_range(1));
      1: return 1'b1;
      2: return $urandom_range(9) == 0;
      3: return cycle[0];
      default: return $urandom_range(15) != 0 ? pool_ready : ~pool_ready;
    endcase
  endfunction

  task automatic clear_models();
    for (int p = 0; p < 4; p++) begin
      credits[p] = 2;
      sent[p] = 0;
      expected_data[p].delete();
    end
    expected_bag.delete();
    bags_pushed = 0;
    bags_popped = 0;
    expected_beat = 0;
  endtask

  // COMPARISON
  // Every output of both designs, four-state, just before each rising edge. After an unknown pool_ready,
  // bits that are unknown in one design alone are counted until both have started a bag again, and only
  // bits that are known in both and differ fail there.
  logic [279:0] outputs_rev3, outputs_grade;
  int           conflicts = 0;
  int           x_in_grade_only = 0;
  int           x_in_rev3_only = 0;

  assign outputs_rev3 = {credit_rev3, popped_rev3, valid_rev3, data_rev3, bag_rev3, beat_rev3};
  assign outputs_grade = {credit_grade, popped_grade, valid_grade, data_grade, bag_grade, beat_grade};

  always @(negedge clk) begin
    if (outputs_rev3 !== outputs_grade) begin
      for (int bit_index = 0; bit_index < 280; bit_index++) begin
        if (!$isunknown(outputs_rev3[bit_index]) && !$isunknown(outputs_grade[bit_index])
            && outputs_rev3[bit_index] != outputs_grade[bit_index])
          conflicts++;
        else if ($isunknown(outputs_grade[bit_index]) && !$isunknown(outputs_rev3[bit_index]))
          x_in_grade_only++;
        else if ($isunknown(outputs_rev3[bit_index]) && !$isunknown(outputs_grade[bit_index]))
          x_in_rev3_only++;
      end
      if (phase == X_READY || phase == X_RECOVERY) begin
        x_ready_differences++;
      end else begin
        errors++;
        if (errors <= 10)
          $error("cycle %0d phase %s: credit %b/%b popped %b/%b valid %b/%b beat %b/%b bag %h/%h data differs in %0d bits",
                 cycle, phase.name(), credit_rev3, credit_grade, popped_rev3, popped_grade, valid_rev3, valid_grade,
                 beat_rev3, beat_grade, bag_rev3, bag_grade, $countones(data_rev3 ^ data_grade));
      end
    end
    if ($isunknown(data_grade) && valid_grade === 1'b1 && (phase == LEGAL || phase == FREE))
      x_data_cycles++;
  end

  // SCOREBOARD AND COVERAGE AT EACH EDGE
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (u_grade.data_open && !u_grade.load)
        open_without_load++;
      if (u_grade.start && !pool_ready)
        start_while_held++;
      if (u_grade.start && pool_ready && valid_grade && beat_grade == 2'd3)
        start_after_beat3++;
      if (valid_grade && !pool_ready && beat_grade != 2'd3)
        stalls_mid_bag++;
    end
    if (rst_n === 1'b0 && valid_grade === 1'b1 && beat_grade != 2'd3)
      resets_mid_bag++;
    if (scoreboard && rst_n === 1'b1 && valid_grade === 1'b1 && pool_ready === 1'b1) begin
      beats++;
      if (beat_grade != 2'(expected_beat) || expected_data[beat_grade].size() == 0 || expected_bag.size() == 0) begin
        errors++;
        $error("cycle %0d: beat %0d leaves where beat %0d of a known bag was due", cycle, beat_grade, expected_beat);
      end else begin
        if (data_grade !== expected_data[beat_grade][0] || bag_grade !== expected_bag[0]) begin
          errors++;
          $error("cycle %0d: beat %0d carries bag %h, expected bag %h, or other data", cycle, beat_grade, bag_grade,
                 expected_bag[0]);
        end
        void'(expected_data[beat_grade].pop_front());
        if (beat_grade == 2'd3) begin
          void'(expected_bag.pop_front());
          bags++;
        end
        expected_beat = (expected_beat + 1) % 4;
      end
    end
  end

  // DRIVERS
  // Inputs change 0.1 ns after each rising edge. In the legal phase a partition sends only with a credit and
  // only for a bag whose number is already pushed, and at most sixteen bags are open.
  always @(posedge clk) begin
    #0.1;
    if (rst_n === 1'b1) begin
      for (int p = 0; p < 4; p++)
        credits[p] += int'(credit_rev3[p]);
      bags_popped += int'(popped_rev3);
    end
    case (phase)
      POWER_UP: begin
        pool_ready = 1'($urandom_range(1));
        result_valid = '0;
        bag_push = 1'b0;
      end
      FREE: begin
        pool_ready = next_ready();
        result_valid = 4'($urandom);
        for (int p = 0; p < 4; p++)
          result_data[p] = random_data();
        bag_push = 1'($urandom_range(1));
        bag_number = 15'($urandom);
      end
      X_READY: begin
        pool_ready = $urandom_range(3) == 0 ? 1'bx : 1'($urandom_range(1));
        result_valid = '0;
        bag_push = 1'b0;
      end
      default: begin
        pool_ready = next_ready();
        bag_push = 1'b0;
        if (rst_n === 1'b1 && bags_pushed - bags_popped < 16 && $urandom_range(3) != 0) begin
          bag_push = 1'b1;
          bag_number = 15'($urandom);
          expected_bag.push_back(bag_number);
          bags_pushed++;
        end
        for (int p = 0; p < 4; p++) begin
          result_valid[p] = 1'b0;
          result_data[p] = 'x;
          if (rst_n === 1'b1 && credits[p] > 0 && sent[p] < bags_pushed - int'(bag_push) && $urandom_range(2) != 0) begin
            result_valid[p] = 1'b1;
            result_data[p] = random_data();
            expected_data[p].push_back(result_data[p]);
            credits[p]--;
            sent[p]++;
          end
        end
      end
    endcase
  end

  // RESETS
  task automatic reset_cycles(int count);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (count) @(posedge clk);
    #0.2;
    clear_models();
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clear_models();

    // Power-up with the registers unknown, then reset.
    repeat (3) @(posedge clk);
    reset_cycles(2);

    // Legal traffic in each pool_ready style, with resets in mid-traffic.
    phase = LEGAL;
    scoreboard = 1'b1;
    for (int round = 0; round < 40; round++) begin
      ready_style = round % 5;
      repeat ($urandom_range(200, 600)) @(posedge clk);
      if (round % 4 == 3)
        reset_cycles($urandom_range(1, 3));
    end
    scoreboard = 1'b0;

    // Inputs free of the protocol.
    phase = FREE;
    for (int round = 0; round < 10; round++) begin
      ready_style = round % 5;
      repeat (300) @(posedge clk);
      if (round % 3 == 2)
        reset_cycles(1);
    end

    // Unknown pool_ready. Differences here are counted and reported, not failed.
    phase = LEGAL;
    reset_cycles(1);
    scoreboard = 1'b1;
    ready_style = 1;
    repeat (200) @(posedge clk);
    phase = X_READY;
    scoreboard = 1'b0;
    repeat (50) @(posedge clk);
    phase = X_RECOVERY;
    reset_cycles(1);
    @(posedge clk iff valid_rev3 === 1'b1 && valid_grade === 1'b1);
    phase = LEGAL;
    repeat (200) @(posedge clk);

    $display("COVERAGE cycles %0d beats %0d bags %0d stalls_mid_bag %0d open_without_load %0d start_while_held %0d",
             cycle, beats, bags, stalls_mid_bag, open_without_load, start_while_held);
    $display("COVERAGE start_after_beat3 %0d resets_mid_bag %0d x_data_while_valid %0d", start_after_beat3,
             resets_mid_bag, x_data_cycles);
    $display("XREADY cycles_differing %0d bits_x_in_grade_only %0d bits_x_in_rev3_only %0d bits_conflicting %0d",
             x_ready_differences, x_in_grade_only, x_in_rev3_only, conflicts);
    if (conflicts != 0) begin
      errors++;
      $error("%0d output bits known in both designs differ", conflicts);
    end
    if (bags == 0 || stalls_mid_bag == 0 || open_without_load == 0 || start_while_held == 0 || start_after_beat3 == 0
        || resets_mid_bag == 0) begin
      errors++;
      $error("a coverage count is 0");
    end
    if (errors == 0)
      $display("PAIR PASS");
    else
      $fatal(1, "PAIR FAIL: %0d errors", errors);
    $finish;
  end

endmodule
