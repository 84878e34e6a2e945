// Joining initializer partition

module join_partition (
  input  logic        clk,
  input  logic        rst_n,
  // Scan ports are declared for the layout and joined at stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [15:0] sample_data,
  input  logic [3:0]  sample_line,
  input  logic [5:0]  sample_tone,
  input  logic        sample_sign_line,
  input  logic        sample_sign_join,
  input  logic        sample_first,

  output logic        load_req_valid,
  input  logic        load_req_ready,
  output logic [5:0]  load_req_tone,
  output logic [3:0]  load_req_row,
  output logic        load_req_half,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic [4:0]  load_exp,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [63:0] drain_data,
  output logic [5:0]  drain_tone,
  output logic [3:0]  drain_row,
  output logic        drain_half,
  output logic [4:0]  drain_exp,

  input  logic [3:0]  ctl_join_line,
  input  logic [2:0]  ctl_pilot_code,
  input  logic        ctl_start,
  output logic        ctl_busy,
  output logic        ctl_done,
  output logic        ctl_flag,
  output logic [5:0]  ctl_flag_tone
);

  logic        reset_n;

  logic        sample_valid_q;
  logic [15:0] sample_data_q;
  logic [3:0]  sample_line_q;
  logic [5:0]  sample_tone_q;
  logic        sample_sign_line_q;
  logic        sample_sign_join_q;
  logic        sample_first_q;
  logic        load_req_ready_q;
  logic        load_valid_q;
  logic [63:0] load_data_q;
  logic [4:0]  load_exp_q;
  logic        drain_ready_q;
  logic [3:0]  ctl_join_line_q;
  logic [2:0]  ctl_pilot_code_q;
  logic        ctl_start_q;

  logic        start_pending;
  logic        core_start;
  logic [3:0]  join_line;
  logic [2:0]  pilot_code;
  logic        correlator_hold;
  logic        extending;
  logic        estimate_read;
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

  logic                  est_rd_en;
  logic [5:0]            est_rd_tone;
  logic [3:0]            est_rd_word;
  logic [3:0]            in_slot_full;
  logic [3:0]            in_slot_release;
  logic [3:0]            in_rd_en;
  logic [3:0][6:0]       in_rd_addr;
  logic [3:0][63:0]      in_rd_data;
  logic [3:0][15:0][4:0] in_exp;
  logic [3:0]            out_slot_free;
  logic [3:0]            out_wr_en;
  logic [3:0][6:0]       out_wr_addr;
  logic [3:0][63:0]      out_wr_data;
  logic                  out_exp_we;
  logic [1:0]            out_exp_slot;
  logic [3:0]            out_exp_row;
  logic [4:0]            out_exp_data;
  logic [3:0]            out_slot_written;
  logic [3:0][15:0][4:0] out_exp;
  logic                  core_busy;
  logic                  core_flag;
  logic [5:0]            core_flag_tone;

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

  logic                  drain_rd_en;
  logic [6:0]            drain_rd_addr;
  logic [3:0][63:0]      drain_rd_data;
  logic                  drain_active;
  logic                  drain_done;

  // Leave the chains open until stitching
  assign scan_out = 8'd0;

  // Retime the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register input handshakes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      load_req_ready_q <= 1'b0;
      load_valid_q <= 1'b0;
      drain_ready_q <= 1'b0;
      ctl_start_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      load_req_ready_q <= load_req_ready;
      load_valid_q <= load_valid;
      drain_ready_q <= drain_ready;
      ctl_start_q <= ctl_start;
    end
  end

  // Register input fields
  always_ff @(posedge clk) begin
    sample_data_q <= sample_data;
    sample_line_q <= sample_line;
    sample_tone_q <= sample_tone;
    sample_sign_line_q <= sample_sign_line;
    sample_sign_join_q <= sample_sign_join;
    sample_first_q <= sample_first;
    load_data_q <= load_data;
    load_exp_q <= load_exp;
    ctl_join_line_q <= ctl_join_line;
    ctl_pilot_code_q <= ctl_pilot_code;
  end

  // Start once the correlator has written its last word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      core_start <= 1'b0;
    end else begin
      if (ctl_start_q && !ctl_busy) begin
        start_pending <= 1'b1;
      end else if (correlator_idle) begin
        start_pending <= 1'b0;
      end
      core_start <= start_pending && correlator_idle;
    end
  end

  // Give the estimate buffer to the core from its start to the last drain beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extending <= 1'b0;
    end else if (core_start) begin
      extending <= 1'b1;
    end else if (drain_done) begin
      extending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_start_q && !ctl_busy) begin
      join_line <= ctl_join_line_q;
      pilot_code <= ctl_pilot_code_q;
    end
  end

  // Register control outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_ready <= 1'b0;
      ctl_busy <= 1'b0;
      ctl_done <= 1'b0;
      ctl_flag <= 1'b0;
    end else begin
      sample_ready <= correlator_ready;
      ctl_busy <= (ctl_start_q && !ctl_busy) || start_pending || core_start || core_busy || drain_active;
      ctl_done <= drain_done;
      ctl_flag <= core_flag;
    end
  end

  always_ff @(posedge clk) begin
    ctl_flag_tone <= core_flag_tone;
  end

  // Pilot correlator
  assign correlator_hold = start_pending || core_start || extending;

  join_pilot_correlator u_correlator (
    .clk             (clk),
    .rst_n           (reset_n),
    .sample_valid    (sample_valid_q),
    .sample_data     (sample_data_q),
    .sample_line     (sample_line_q),
    .sample_tone     (sample_tone_q),
    .sample_sign_line(sample_sign_line_q),
    .sample_sign_join(sample_sign_join_q),
    .sample_first    (sample_first_q),
    .join_line       (ctl_join_line_q),
    .hold            (correlator_hold),
    .ready_next      (correlator_ready),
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

  // Estimate buffer
  // Core reads outside its extension are dropped, since the correlator owns
  // the banks then and its write cycle cannot wait.
  assign estimate_read = est_rd_en && extending;

  join_estimate_buffer u_estimates (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .correlator_read_enable (correlator_read_enable),
    .correlator_read_tone   (correlator_read_tone),
    .correlator_read_word   (correlator_read_word),
    .correlator_write_enable(correlator_write_enable),
    .correlator_write_tone  (correlator_write_tone),
    .correlator_write_word  (correlator_write_word),
    .correlator_write_data  (correlator_write_data),
    .core_read_enable       (estimate_read),
    .core_read_tone         (est_rd_tone),
    .core_read_word         (est_rd_word),
    .read_data              (estimate_data),
    .bank_data              (estimate_bank_data)
  );

  // Extension core
  join_extend_core u_core (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (core_start),
    .join_line       (join_line),
    .pilot_code      (pilot_code),
    .est_rd_en       (est_rd_en),
    .est_rd_tone     (est_rd_tone),
    .est_rd_word     (est_rd_word),
    .est_rd_data     (estimate_data),
    .in_slot_full    (in_slot_full),
    .in_slot_release (in_slot_release),
    .in_rd_en        (in_rd_en),
    .in_rd_addr      (in_rd_addr),
    .in_rd_data      (in_rd_data),
    .in_exp          (in_exp),
    .out_slot_free   (out_slot_free),
    .out_wr_en       (out_wr_en),
    .out_wr_addr     (out_wr_addr),
    .out_wr_data     (out_wr_data),
    .out_exp_we      (out_exp_we),
    .out_exp_slot    (out_exp_slot),
    .out_exp_row     (out_exp_row),
    .out_exp_data    (out_exp_data),
    .out_slot_written(out_slot_written),
    .busy            (core_busy),
    .flag            (core_flag),
    .flag_tone       (core_flag_tone)
  );

  // Inverse buffer
  join_inverse_buffer u_inverse (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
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

  // Load engine
  join_load_engine u_load (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (core_start),
    .join_line        (join_line),
    .request_ready    (load_req_ready_q),
    .load_req_valid   (load_req_valid),
    .load_req_tone    (load_req_tone),
    .load_req_row     (load_req_row),
    .load_req_half    (load_req_half),
    .beat_valid       (load_valid_q),
    .beat_data        (load_data_q),
    .beat_exp         (load_exp_q),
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

  // Drain engine
  join_drain_engine u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (core_start),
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

endmodule
