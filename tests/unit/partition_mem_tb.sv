// Partition memory side test

module partition_mem_tb;

  localparam int LANES = join_pkg::LANES;
  localparam int PERIOD = join_pkg::TONE_PERIOD;
  localparam int READY_CYCLES = 20;
  localparam int PASS2_OFFSET = 4 * (((READY_CYCLES - 1) * LANES + 3) / 4);
  localparam int TONES = 64;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;
  logic [3:0] join_line;

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Correlator and estimate buffer

  logic        sample_valid;
  logic [15:0] sample_data;
  logic [3:0]  sample_line;
  logic [5:0]  sample_tone;
  logic        sample_sign_line;
  logic        sample_sign_join;
  logic        sample_first;
  logic        correlator_ready_next;
  logic        correlator_ready;
  logic        correlator_idle;
  logic        correlator_read_enable;
  logic [5:0]  correlator_read_tone;
  logic [3:0]  correlator_read_word;
  logic        correlator_write_enable;
  logic [5:0]  correlator_write_tone;
  logic [3:0]  correlator_write_word;
  logic [3:0][63:0] correlator_write_data;
  logic [63:0] estimate_data;
  logic [3:0][63:0] estimate_bank_data;
  logic        est_rd_en;
  logic [5:0]  est_rd_tone;
  logic [3:0]  est_rd_word;
  logic        streaming;
  logic        correlator_hold;
  logic        ready_seen [8];
  int          sender_lag;
  int          late_lag;
  int          largest_sample_queue;
  int          ready_low_cycles;
  int          samples_sent;
  int          stream_cycles;

  logic [15:0] reference [TONES][16][4];
  logic [15:0] reference_held;

  join_pilot_correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .join_line       (join_line),
    .hold            (correlator_hold),
    .ready_next      (correlator_ready_next),
    .idle            (correlator_idle),
    .read_enable     (correlator_read_enable),
    .read_tone       (correlator_read_tone),
    .read_word       (correlator_read_word),
    .bank_data       (estimate_bank_data),
    .write_enable    (correlator_write_enable),
    .write_tone      (correlator_write_tone),
    .write_word      (correlator_write_word),
    .write_data      (correlator_write_data)
  );

  join_estimate_buffer u_estimates (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .correlator_read_enable (correlator_read_enable),
    .correlator_read_tone   (correlator_read_tone),
    .correlator_read_word   (correlator_read_word),
    .correlator_write_enable(correlator_write_enable),
    .correlator_write_tone  (correlator_write_tone),
    .correlator_write_word  (correlator_write_word),
    .correlator_write_data  (correlator_write_data),
    .core_read_enable       (est_rd_en),
    .core_read_tone         (est_rd_tone),
    .core_read_word         (est_rd_word),
    .read_data              (estimate_data),
    .bank_data              (estimate_bank_data)
  );

  // Register the ready as the pin does, and as the sender sees it later
  always @(posedge clk) begin
    if (!rst_n) begin
      correlator_ready <= 1'b0;
    end else begin
      correlator_ready <= correlator_ready_next;
    end
    ready_seen[0] <= correlator_ready;
    ready_seen[1] <= ready_seen[0];
    ready_seen[2] <= ready_seen[1];
    for (int index = 3; index < 8; index++) begin
      ready_seen[index] <= ready_seen[index - 1];
    end
    if (rst_n && (int'(u_correlator.occupancy) > largest_sample_queue)) begin
      largest_sample_queue <= int'(u_correlator.occupancy);
    end
    if (streaming) begin
      stream_cycles <= stream_cycles + 1;
      if (!correlator_ready) begin
        ready_low_cycles <= ready_low_cycles + 1;
      end
    end
  end

  function automatic logic [15:0] signed_sample(input logic [7:0] value, input logic negate);
    logic [15:0] extended;
    extended = {{8{value[7]}}, value};
    return negate ? -extended : extended;
  endfunction

  function automatic logic sign_of(input logic [3:0] line, input int pilot);
    return ^(line & 4'(pilot));
  endfunction

  // Send one sample at the highest rate, one every two cycles
  // Stimulus changes on the falling edge, so that no simulator sees a race.
  task automatic send_sample(input logic [5:0] tone, input logic [3:0] line, input logic [15:0] data,
                             input logic sign_line, input logic sign_join, input logic first);
    logic [15:0] operand [4];
    while (!((sender_lag == 0) ? correlator_ready : ready_seen[sender_lag - 1])) begin
      @(negedge clk);
    end
    sample_valid <= 1'b1;
    sample_tone <= tone;
    sample_line <= line;
    sample_data <= data;
    sample_sign_line <= sign_line;
    sample_sign_join <= sign_join;
    sample_first <= first;
    samples_sent++;
    @(negedge clk);
    sample_valid <= 1'b0;
    sample_data <= 'x;
    sample_line <= 'x;
    @(negedge clk);

    // Update the reference
    if (line == join_line) begin
      reference_held = data;
    end
    operand[0] = signed_sample(data[7:0], sign_join);
    operand[1] = signed_sample(data[15:8], sign_join);
    operand[2] = signed_sample(reference_held[7:0], sign_line);
    operand[3] = signed_sample(reference_held[15:8], sign_line);
    for (int field = 0; field < 4; field++) begin
      reference[tone][line][field] = first ? operand[field] : reference[tone][line][field] + operand[field];
    end
  endtask

  // Read every estimate word through the core port, one a cycle
  task automatic check_estimates(input string step, input int first_tone, input int last_tone);
    int          count;
    int          previous_tone;
    int          previous_word;
    logic [63:0] expected;
    count = 0;
    previous_tone = -1;
    previous_word = 0;
    for (int index = first_tone * 16; index <= last_tone * 16 + 16; index++) begin
      // Check the word read in the previous cycle
      if (previous_tone >= 0) begin
        expected = {reference[previous_tone][previous_word][3], reference[previous_tone][previous_word][2],
                    reference[previous_tone][previous_word][1], reference[previous_tone][previous_word][0]};
        count++;
        if (estimate_data !== expected) begin
          errors++;
          $error("%s: tone %0d word %0d read %h, expected %h", step, previous_tone, previous_word, estimate_data, expected);
        end
      end

      // Read the next word
      if (index <= last_tone * 16 + 15) begin
        est_rd_en <= 1'b1;
        est_rd_tone <= 6'(index / 16);
        est_rd_word <= 4'(index % 16);
        previous_tone = index / 16;
        previous_word = index % 16;
      end else begin
        est_rd_en <= 1'b0;
        previous_tone = -1;
      end
      @(negedge clk);
    end
    $display("partition_mem_tb: %s, %0d estimate words checked", step, count);
  endtask

  task automatic wait_correlator_idle();
    repeat (2) @(negedge clk);
    while (!correlator_idle) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // Correlator sequence
  logic correlator_finished;

  initial begin
    logic [15:0] values [10];
    correlator_finished = 1'b0;
    correlator_hold = 1'b0;
    sender_lag = 0;
    sample_valid = 1'b0;
    est_rd_en = 1'b0;
    streaming = 1'b0;
    ready_low_cycles = 0;
    samples_sent = 0;
    stream_cycles = 0;
    reference_held = '0;
    values = '{16'h8080, 16'h7f80, 16'h807f, 16'h7f7f, 16'hff01, 16'h01ff, 16'h0000, 16'h8001, 16'h3ac5, 16'hc53a};
    wait (rst_n === 1'b1);
    @(negedge clk);
    repeat (4) @(negedge clk);

    // Hammer one word of line 3 and the word of the joining line
    $display("partition_mem_tb: back-to-back samples on one estimate word");
    streaming = 1'b1;
    send_sample(6'd5, join_line, 16'h8080, 1'b1, 1'b1, 1'b1);
    for (int index = 0; index < 10; index++) begin
      send_sample(6'd5, 4'd3, values[index], 1'(index % 3 == 0), 1'(index % 2), 1'(index == 0));
    end
    for (int index = 0; index < 10; index++) begin
      send_sample(6'd5, join_line, values[9 - index], 1'(index % 2), 1'(index % 2), 1'b0);
    end
    for (int index = 0; index < 10; index++) begin
      send_sample(6'd6, 4'd3, values[index], 1'b1, 1'b1, 1'(index == 0));
      send_sample(6'd6, 4'd3, values[9 - index], 1'b0, 1'b1, 1'b0);
    end
    streaming = 1'b0;
    wait_correlator_idle();
    check_estimates("back-to-back words", 5, 5);
    check_estimates("back-to-back words", 6, 6);

    // Accumulate whole symbols in distribution order
    $display("partition_mem_tb: three symbols at the full sample rate");
    streaming = 1'b1;
    for (int pilot = 0; pilot < 3; pilot++) begin
      for (int tone = 0; tone < TONES; tone++) begin
        send_sample(6'(tone), join_line, 16'($urandom), sign_of(join_line, pilot), sign_of(join_line, pilot), pilot == 0);
        for (int line = 0; line < 16; line++) begin
          if (4'(line) != join_line) begin
            send_sample(6'(tone), 4'(line), 16'($urandom), sign_of(4'(line), pilot), sign_of(join_line, pilot), pilot == 0);
          end
        end
      end
      $display("partition_mem_tb: symbol %0d sent", pilot);
    end
    streaming = 1'b0;
    wait_correlator_idle();
    check_estimates("three symbols", 0, TONES - 1);
    $display("partition_mem_tb: %0d samples in %0d cycles, sample_ready low in %0d of them", samples_sent, stream_cycles, ready_low_cycles);
    if (ready_low_cycles != 0) begin
      errors++;
      $error("sample_ready fell at the full sample rate");
    end

    // Hold the correlator while a late-seeing sender keeps sending
    $display("partition_mem_tb: sender sees ready %0d cycles late, correlator held", late_lag);
    sender_lag = late_lag;
    fork
      begin
        for (int pilot = 3; pilot < 5; pilot++) begin
          for (int tone = 0; tone < 4; tone++) begin
            send_sample(6'(tone), join_line, 16'($urandom), sign_of(join_line, pilot), sign_of(join_line, pilot), 1'b0);
            for (int line = 0; line < 16; line++) begin
              if (4'(line) != join_line) begin
                send_sample(6'(tone), 4'(line), 16'($urandom), sign_of(4'(line), pilot), sign_of(join_line, pilot), 1'b0);
              end
            end
          end
        end
      end
      begin
        for (int burst = 0; burst < 6; burst++) begin
          repeat (20) @(negedge clk);
          correlator_hold = 1'b1;
          repeat (30) @(negedge clk);
          correlator_hold = 1'b0;
        end
      end
    join
    wait_correlator_idle();
    check_estimates("held correlator", 0, 3);
    $display("partition_mem_tb: largest sample queue occupancy %0d of 4", largest_sample_queue);
    correlator_finished = 1'b1;
  end

  // ---------------------------------------------------------------------
  // Load engine and inverse buffer

  logic                  load_start;
  logic                  load_req_ready_pin;
  logic                  load_req_ready_q;
  logic                  load_req_valid;
  logic [5:0]            load_req_tone;
  logic [3:0]            load_req_row;
  logic                  load_req_half;
  logic                  load_valid;
  logic [63:0]           load_data;
  logic [4:0]            load_exp;
  logic                  load_push;
  logic [1:0]            load_bank;
  logic [6:0]            load_address;
  logic [63:0]           load_word;
  logic                  load_exp_we;
  logic [1:0]            load_exp_slot;
  logic [3:0]            load_exp_row;
  logic [4:0]            load_exp_data;
  logic [3:0]            load_written;
  logic [3:0][1:0]       load_written_slot;
  logic [3:0]            in_slot_release;
  logic [3:0]            in_slot_full;
  logic [3:0]            in_rd_en;
  logic [3:0][6:0]       in_rd_addr;
  logic [3:0][63:0]      in_rd_data;
  logic [3:0][15:0][4:0] in_exp;
  logic [3:0][15:0][4:0] out_exp;
  logic [3:0][63:0]      drain_rd_data;
  logic [3:0]            out_wr_en;
  logic [3:0][6:0]       out_wr_addr;
  logic [3:0][63:0]      out_wr_data;
  logic                  out_exp_we;
  logic [1:0]            out_exp_slot;
  logic [3:0]            out_exp_row;
  logic [4:0]            out_exp_data;
  logic                  drain_rd_en;
  logic [6:0]            drain_rd_addr;

  join_load_engine u_load (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (load_start),
    .join_line        (join_line),
    .request_ready    (load_req_ready_q),
    .load_req_valid   (load_req_valid),
    .load_req_tone    (load_req_tone),
    .load_req_row     (load_req_row),
    .load_req_half    (load_req_half),
    .beat_valid       (load_valid),
    .beat_data        (load_data),
    .beat_exp         (load_exp),
    .load_push        (load_push),
    .load_bank        (load_bank),
    .load_address     (load_address),
    .load_data        (load_word),
    .load_exp_we      (load_exp_we),
    .load_exp_slot    (load_exp_slot),
    .load_exp_row     (load_exp_row),
    .load_exp_data    (load_exp_data),
    .load_written     (load_written),
    .load_written_slot(load_written_slot),
    .in_slot_release  (in_slot_release),
    .in_slot_full     (in_slot_full)
  );

  join_inverse_buffer u_inverse (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_rd_en         (in_rd_en),
    .in_rd_addr       (in_rd_addr),
    .in_rd_data       (in_rd_data),
    .in_exp           (in_exp),
    .load_push        (load_push),
    .load_bank        (load_bank),
    .load_address     (load_address),
    .load_data        (load_word),
    .load_exp_we      (load_exp_we),
    .load_exp_slot    (load_exp_slot),
    .load_exp_row     (load_exp_row),
    .load_exp_data    (load_exp_data),
    .load_written     (load_written),
    .load_written_slot(load_written_slot),
    .out_wr_en        (out_wr_en),
    .out_wr_addr      (out_wr_addr),
    .out_wr_data      (out_wr_data),
    .out_exp_we       (out_exp_we),
    .out_exp_slot     (out_exp_slot),
    .out_exp_row      (out_exp_row),
    .out_exp_data     (out_exp_data),
    .out_exp          (out_exp),
    .drain_rd_en      (drain_rd_en),
    .drain_rd_addr    (drain_rd_addr),
    .drain_rd_data    (drain_rd_data)
  );

  // Store contents
  function automatic logic [63:0] store_word(input int tone, input int row, input int pair);
    logic [31:0] mixed;
    mixed = 32'(tone * 32'h9e3779b1) ^ 32'(row * 32'h85ebca6b) ^ 32'(pair * 32'hc2b2ae35);
    return {mixed[31:16], 8'(tone), 4'(row), 4'(pair), mixed[15:0], ~8'(tone), ~4'(row), ~4'(pair)};
  endfunction

  function automatic logic [4:0] store_exp(input int tone, input int row);
    return 5'((tone * 7 + row * 3) % 29 - 12);
  endfunction

  // Expected word after zeroing row j and column j
  function automatic logic [63:0] loaded_word(input int tone, input int row, input int pair);
    logic [63:0] word;
    word = store_word(tone, row, pair);
    if (4'(row) == join_line) begin
      word = '0;
    end else if (pair == int'(join_line >> 1)) begin
      if (join_line[0]) begin
        word[63:32] = '0;
      end else begin
        word[31:0] = '0;
      end
    end
    return word;
  endfunction

  // Request side of the load link
  int   response_latency;
  int   ready_gaps;
  logic ready_history [4];
  int   request_queue [$];
  int   request_time [$];
  int   requests_seen;
  int   beats_sent;
  int   response_beat;
  int   response_request;
  int   longest_run;
  int   current_run;
  int   first_beat_cycle;
  int   last_beat_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_req_ready_pin <= 1'b0;
      load_req_ready_q <= 1'b0;
      load_valid <= 1'b0;
      response_beat <= 0;
      for (int index = 0; index < 4; index++) begin
        ready_history[index] <= 1'b0;
      end
    end else begin
      // Lower the ready now and then
      load_req_ready_pin <= (ready_gaps == 0) || ($urandom_range(ready_gaps) != 0);
      load_req_ready_q <= load_req_ready_pin;
      ready_history[0] <= load_req_ready_pin;
      for (int index = 1; index < 4; index++) begin
        ready_history[index] <= ready_history[index - 1];
      end

      // Take every request, in order
      if (load_req_valid) begin
        if (!ready_history[1]) begin
          errors++;
          $error("load request at cycle %0d without ready two cycles earlier", cycle);
        end
        if ({load_req_tone, load_req_row, load_req_half} != 11'(requests_seen)) begin
          errors++;
          $error("load request %0d out of order: tone %0d row %0d half %0d", requests_seen, load_req_tone, load_req_row, load_req_half);
        end
        request_queue.push_back({load_req_tone, load_req_row, load_req_half});
        request_time.push_back(cycle + response_latency);
        requests_seen <= requests_seen + 1;
      end

      // Answer with four beats on consecutive cycles
      load_valid <= 1'b0;
      if ((request_queue.size() != 0) && (request_time[0] <= cycle)) begin
        automatic int tag = request_queue[0];
        automatic int tone = tag >> 5;
        automatic int row = (tag >> 1) & 15;
        automatic int half = tag & 1;
        load_valid <= 1'b1;
        load_data <= store_word(tone, row, 4 * half + response_beat);
        load_exp <= store_exp(tone, row);
        beats_sent <= beats_sent + 1;
        if (first_beat_cycle < 0) begin
          first_beat_cycle <= cycle;
        end
        last_beat_cycle <= cycle;
        current_run <= current_run + 1;
        if (current_run + 1 > longest_run) begin
          longest_run <= current_run + 1;
        end
        if (response_beat == 3) begin
          response_beat <= 0;
          void'(request_queue.pop_front());
          void'(request_time.pop_front());
        end else begin
          response_beat <= response_beat + 1;
        end
      end else begin
        current_run <= 0;
      end
    end
  end

  // Largest queue occupancy seen
  int largest_occupancy [4];

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_inverse.g_input[0].u_queue.occupancy > 2'(largest_occupancy[0])) largest_occupancy[0] <= int'(u_inverse.g_input[0].u_queue.occupancy);
      if (u_inverse.g_input[1].u_queue.occupancy > 2'(largest_occupancy[1])) largest_occupancy[1] <= int'(u_inverse.g_input[1].u_queue.occupancy);
      if (u_inverse.g_input[2].u_queue.occupancy > 2'(largest_occupancy[2])) largest_occupancy[2] <= int'(u_inverse.g_input[2].u_queue.occupancy);
      if (u_inverse.g_input[3].u_queue.occupancy > 2'(largest_occupancy[3])) largest_occupancy[3] <= int'(u_inverse.g_input[3].u_queue.occupancy);
    end
  end

  // Pass reads as the lane schedule places them
  logic [3:0]       check_enable;
  logic [3:0]       issued_enable;
  int               issued_tone [4];
  int               issued_row [4];
  int               issued_pair [4];
  int               check_tone [4];
  int               check_row [4];
  int               check_pair [4];
  int               words_checked;
  logic             hog_bank;
  logic             core_finished;

  task automatic schedule_read(input int tone, input int row, input int pair, inout logic [3:0] enable,
                               inout logic [3:0][6:0] address, inout int read_tone [4], inout int read_row [4],
                               inout int read_pair [4]);
    int bank;
    bank = pair % 4;
    if (enable[bank]) begin
      errors++;
      $error("schedule puts two reads on input bank %0d at cycle %0d", bank, cycle);
    end
    enable[bank] = 1'b1;
    address[bank] = 7'((tone % 4) * 32 + row * 2 + pair / 4);
    read_tone[bank] = tone;
    read_row[bank] = row;
    read_pair[bank] = pair;
    if (in_exp[tone % 4][row] !== ((4'(row) == join_line) ? 5'b10000 : store_exp(tone, row))) begin
      errors++;
      $error("row exponent of tone %0d row %0d is %0d", tone, row, $signed(in_exp[tone % 4][row]));
    end
  endtask

  function automatic int pass2_row(input int index);
    if (index == 0) begin
      return int'(join_line);
    end
    return (index - 1 < int'(join_line)) ? index - 1 : index;
  endfunction

  initial begin
    core_finished = 1'b0;
    in_rd_en = '0;
    in_slot_release = '0;
    issued_enable = '0;
    words_checked = 0;
    load_start = 1'b0;
    wait (rst_n === 1'b1);
    @(negedge clk);
    repeat (3) @(negedge clk);
    load_start <= 1'b1;
    @(negedge clk);
    load_start <= 1'b0;

    for (int period = 0; period <= TONES; period++) begin
      // Wait for the tone of pass 1
      if (period < TONES) begin
        while (!in_slot_full[period % 4]) begin
          @(negedge clk);
        end
      end

      for (int step = 0; step < PERIOD; step++) begin
        automatic logic [3:0]      enable = '0;
        automatic logic [3:0][6:0] address = '0;
        automatic int              read_tone [4];
        automatic int              read_row [4];
        automatic int              read_pair [4];
        for (int lane = 0; lane < LANES; lane++) begin
          automatic int position = step * LANES + lane;
          if ((position >= PASS2_OFFSET) && (position < PASS2_OFFSET + 256)) begin
            automatic int operation = position - PASS2_OFFSET;
            if ((period > 0) && (operation % 2 == 0)) begin
              schedule_read(period - 1, pass2_row(operation / 16), (operation % 16) / 2, enable, address, read_tone, read_row, read_pair);
            end
          end else if (position < 768) begin
            automatic int operation = (position < PASS2_OFFSET) ? position : position - 256;
            if ((period < TONES) && (operation % 4 == 0)) begin
              schedule_read(period, operation / 32, (operation / 4) % 8, enable, address, read_tone, read_row, read_pair);
            end
          end
        end
        issued_enable <= enable;
        if (hog_bank && !enable[0]) begin
          enable[0] = 1'b1;
          address[0] = 7'd0;
        end
        in_rd_en <= enable;
        in_rd_addr <= address;
        for (int bank = 0; bank < 4; bank++) begin
          issued_tone[bank] <= read_tone[bank];
          issued_row[bank] <= read_row[bank];
          issued_pair[bank] <= read_pair[bank];
        end
        @(negedge clk);
      end
      in_rd_en <= '0;
      issued_enable <= '0;

      // Release the tone whose pass 2 ended
      if (period > 0) begin
        in_slot_release <= 4'(1 << ((period - 1) % 4));
        @(negedge clk);
        in_slot_release <= '0;
      end
      if (period % 16 == 15) begin
        $display("partition_mem_tb: period %0d done at cycle %0d", period, cycle);
      end
    end
    core_finished = 1'b1;
  end

  // Compare read data one cycle after the read
  always @(posedge clk) begin
    check_enable <= issued_enable;
    for (int bank = 0; bank < 4; bank++) begin
      check_tone[bank] <= issued_tone[bank];
      check_row[bank] <= issued_row[bank];
      check_pair[bank] <= issued_pair[bank];
    end
  end

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (check_enable[bank]) begin
        words_checked++;
        if (in_rd_data[bank] !== loaded_word(check_tone[bank], check_row[bank], check_pair[bank])) begin
          errors++;
          $error("tone %0d row %0d pair %0d read %h, expected %h", check_tone[bank], check_row[bank], check_pair[bank],
                 in_rd_data[bank], loaded_word(check_tone[bank], check_row[bank], check_pair[bank]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Drain engine and output batch

  logic       drain_start;
  logic [3:0] out_slot_written;
  logic [3:0] out_slot_free;
  logic       drain_ready_pin;
  logic       drain_ready_q;
  logic       drain_valid;
  logic [63:0] drain_data;
  logic [5:0] drain_tone;
  logic [3:0] drain_row;
  logic       drain_half;
  logic [4:0] drain_exp;
  logic       drain_active;
  logic       drain_done;
  logic       drain_ready_history [4];
  int         drain_beats;
  int         drain_done_count;
  int         drain_gaps;
  int         tone_written_cycle [TONES];
  int         tone_drained_cycle [TONES];
  logic       writer_finished;

  join_drain_engine u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (drain_start),
    .join_line       (join_line),
    .out_slot_written(out_slot_written),
    .out_slot_free   (out_slot_free),
    .out_wr_en       (out_wr_en),
    .out_exp         (out_exp),
    .drain_rd_en     (drain_rd_en),
    .drain_rd_addr   (drain_rd_addr),
    .drain_rd_data   (drain_rd_data),
    .beat_ready      (drain_ready_q),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_tone      (drain_tone),
    .drain_row       (drain_row),
    .drain_half      (drain_half),
    .drain_exp       (drain_exp),
    .active          (drain_active),
    .done            (drain_done)
  );

  function automatic logic [63:0] updated_word(input int tone, input int row, input int pair);
    return ~store_word(tone + 17, row + 3, pair) ^ {8'(pair), 56'd0};
  endfunction

  function automatic logic [4:0] updated_exp(input int tone, input int row);
    return 5'((tone * 5 + row * 11) % 31 - 15);
  endfunction

  // Write each tone as the normalizer does: rows in order, a row in two cycles
  initial begin
    writer_finished = 1'b0;
    drain_start = 1'b0;
    out_wr_en = '0;
    out_exp_we = 1'b0;
    out_slot_written = '0;
    wait (rst_n === 1'b1);
    @(negedge clk);
    repeat (3) @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    for (int tone = 0; tone < TONES; tone++) begin
      automatic int start_cycle = cycle;
      while (!out_slot_free[tone % 4]) begin
        @(negedge clk);
      end
      for (int index = 0; index < 16; index++) begin
        automatic int row = pass2_row(index);
        for (int half = 0; half < 2; half++) begin
          out_wr_en = 4'b1111;
          for (int bank = 0; bank < 4; bank++) begin
            out_wr_addr[bank] = 7'((tone % 4) * 32 + row * 2 + half);
            out_wr_data[bank] = updated_word(tone, row, 4 * half + bank);
          end
          out_exp_we = (half == 0);
          out_exp_slot = 2'(tone % 4);
          out_exp_row = 4'(row);
          out_exp_data = updated_exp(tone, row);
          @(negedge clk);
        end
        out_wr_en = '0;
        out_exp_we = 1'b0;
        @(negedge clk);
      end
      out_slot_written = 4'(1 << (tone % 4));
      tone_written_cycle[tone] = cycle;
      @(negedge clk);
      out_slot_written = '0;

      // Keep to one tone a period
      while (cycle < start_cycle + PERIOD) begin
        @(negedge clk);
      end
    end
    writer_finished = 1'b1;
  end

  // Receive drain beats and check them in order
  int expected_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_ready_pin <= 1'b0;
      drain_ready_q <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        drain_ready_history[index] <= 1'b0;
      end
    end else begin
      drain_ready_pin <= (drain_gaps == 0) || ($urandom_range(drain_gaps) != 0);
      drain_ready_q <= drain_ready_pin;
      drain_ready_history[0] <= drain_ready_pin;
      for (int index = 1; index < 4; index++) begin
        drain_ready_history[index] <= drain_ready_history[index - 1];
      end
      if (drain_valid) begin
        automatic int tone = expected_beat / 128;
        automatic int row = pass2_row((expected_beat / 8) % 16);
        automatic int half = (expected_beat / 4) % 2;
        automatic int pair = 4 * half + expected_beat % 4;
        if (!drain_ready_history[1]) begin
          errors++;
          $error("drain beat at cycle %0d without ready two cycles earlier", cycle);
        end
        if ((drain_tone != 6'(tone)) || (drain_row != 4'(row)) || (drain_half != 1'(half))) begin
          errors++;
          $error("drain beat %0d is tone %0d row %0d half %0d, expected tone %0d row %0d half %0d",
                 expected_beat, drain_tone, drain_row, drain_half, tone, row, half);
        end
        if (drain_data !== updated_word(tone, row, pair)) begin
          errors++;
          $error("drain beat %0d data %h, expected %h", expected_beat, drain_data, updated_word(tone, row, pair));
        end
        if (drain_exp !== updated_exp(tone, row)) begin
          errors++;
          $error("drain beat %0d exponent %0d, expected %0d", expected_beat, drain_exp, updated_exp(tone, row));
        end
        if (expected_beat % 128 == 127) begin
          tone_drained_cycle[tone] = cycle;
        end
        expected_beat = expected_beat + 1;
        drain_beats <= drain_beats + 1;
      end
      if (drain_done) begin
        drain_done_count <= drain_done_count + 1;
        if (!drain_valid || (expected_beat != TONES * 128)) begin
          errors++;
          $error("drain done at cycle %0d after %0d beats", cycle, expected_beat);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequence

  initial begin
    errors = 0;
    cycle = 0;
    requests_seen = 0;
    beats_sent = 0;
    longest_run = 0;
    current_run = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    largest_occupancy = '{0, 0, 0, 0};
    join_line = 4'd6;
    response_latency = 12;
    ready_gaps = 0;
    drain_gaps = 0;
    late_lag = 3;
    largest_sample_queue = 0;
    void'($value$plusargs("late_lag=%d", late_lag));
    drain_beats = 0;
    drain_done_count = 0;
    expected_beat = 0;
    hog_bank = 1'b0;
    void'($value$plusargs("join_line=%d", join_line));
    void'($value$plusargs("latency=%d", response_latency));
    void'($value$plusargs("ready_gaps=%d", ready_gaps));
    void'($value$plusargs("drain_gaps=%d", drain_gaps));
    if ($test$plusargs("hog_bank")) begin
      hog_bank = 1'b1;
    end
    $display("partition_mem_tb: join line %0d, load latency %0d, ready gaps %0d, drain gaps %0d, lanes %0d, period %0d",
             join_line, response_latency, ready_gaps, drain_gaps, LANES, PERIOD);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    fork
      wait (correlator_finished && core_finished && writer_finished && !drain_active);
      begin
        repeat (200000) @(negedge clk);
        errors++;
        $error("time-out at cycle %0d", cycle);
      end
    join_any
    disable fork;

    $display("partition_mem_tb: %0d load requests, %0d beats, %0d input words checked", requests_seen, beats_sent, words_checked);
    $display("partition_mem_tb: beats from cycle %0d to %0d, longest back-to-back run %0d beats", first_beat_cycle, last_beat_cycle, longest_run);
    $display("partition_mem_tb: largest queue occupancy %0d %0d %0d %0d", largest_occupancy[0], largest_occupancy[1], largest_occupancy[2], largest_occupancy[3]);
    $display("partition_mem_tb: %0d drain beats, %0d done pulses", drain_beats, drain_done_count);
    begin
      automatic int worst_delay = 0;
      for (int tone = 0; tone < TONES; tone++) begin
        if (tone_drained_cycle[tone] - tone_written_cycle[tone] > worst_delay) begin
          worst_delay = tone_drained_cycle[tone] - tone_written_cycle[tone];
        end
      end
      $display("partition_mem_tb: largest delay from a tone written to its last drain beat %0d cycles", worst_delay);
    end
    if ((drain_beats != TONES * 128) || (drain_done_count != 1)) begin
      errors++;
      $error("%0d drain beats and %0d done pulses, expected %0d and 1", drain_beats, drain_done_count, TONES * 128);
    end
    if (requests_seen != TONES * 32) begin
      errors++;
      $error("%0d load requests, expected %0d", requests_seen, TONES * 32);
    end
    if (words_checked != TONES * 256) begin
      errors++;
      $error("%0d input words checked, expected %0d", words_checked, TONES * 256);
    end
    if (errors == 0) begin
      $display("partition_mem_tb: PASS");
    end else begin
      $fatal(1, "partition_mem_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
