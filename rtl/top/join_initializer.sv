// Joining initializer

module join_initializer (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Error feedback
  input  logic         ef_valid,
  output logic         ef_ready,
  input  logic [63:0]  ef_data,
  input  logic [3:0]   ef_line,
  input  logic [5:0]   ef_group,
  input  logic [7:0]   ef_pilot,
  input  logic         ef_last,

  // Coefficient store
  output logic         cs_link_up,
  output logic         cs_commit,
  output logic         cs_rd_req_valid,
  output logic [7:0]   cs_rd_req_tone,
  output logic [3:0]   cs_rd_req_row,
  output logic         cs_rd_req_half,
  input  logic         cs_rd_req_credit,
  input  logic         cs_rd_rsp_valid,
  input  logic [255:0] cs_rd_rsp_data,
  input  logic [4:0]   cs_rd_rsp_exp,
  output logic         cs_wr_valid,
  output logic [255:0] cs_wr_data,
  output logic [7:0]   cs_wr_tone,
  output logic [3:0]   cs_wr_row,
  output logic         cs_wr_half,
  output logic [4:0]   cs_wr_exp,
  input  logic         cs_wr_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic [9:0]  unit_reset_n;
  logic [3:0]  partition_reset_n;
  logic        link_up;
  logic        ring_reset_n;
  logic        core_running_ring;
  logic        core_in_reset_ring;

  // Estimation
  logic        join_start;
  logic        estimating;
  logic        all_accepted;
  logic [3:0]  stage_write_enable;
  logic [7:0]  stage_write_address;
  logic [63:0] stage_write_data;
  logic [3:0]  stage_read_enable;
  logic [7:0]  stage_read_address;
  logic [63:0] stage_read_data [4];
  logic        distribute_busy;
  logic        symbol_accept;
  logic        symbol_hold;
  logic [3:0]  symbol_phase;
  logic        symbol_first;
  logic [15:0] signs;
  logic [15:0] skip_incomplete;
  logic [15:0] skip_range;
  logic [15:0] skip_repeat;
  logic [15:0] accepted_count;

  // Sample bus
  logic        sample_valid;
  logic [63:0] sample_data;
  logic [3:0]  sample_line;
  logic [5:0]  sample_tone;
  logic        sample_sign_line;
  logic        sample_sign_join;
  logic        sample_first;
  logic [3:0]  sample_ready;

  // Partition control
  logic [3:0]  ctl_join_line;
  logic [2:0]  ctl_pilot_code;
  logic        ctl_start;
  logic [3:0]  ctl_busy;
  logic [3:0]  ctl_done;
  logic [3:0]  ctl_flag;
  logic [5:0]  ctl_flag_tone [4];

  // Partition links
  logic [3:0]  load_req_valid;
  logic [3:0]  load_req_ready;
  logic [5:0]  load_req_tone [4];
  logic [3:0]  load_req_row [4];
  logic [3:0]  load_req_half;
  logic [3:0]  load_valid;
  logic [63:0] load_data [4];
  logic [4:0]  load_exp [4];
  logic [3:0]  drain_valid;
  logic [3:0]  drain_ready;
  logic [63:0] drain_data [4];
  logic [5:0]  drain_tone [4];
  logic [3:0]  drain_row [4];
  logic [3:0]  drain_half;
  logic [4:0]  drain_exp [4];
  logic [3:0]  head_valid;
  logic [255:0] head_data [4];
  logic [15:0] head_tag [4];
  logic [3:0]  head_pop;
  logic        write_idle;

  // Status
  logic        join_busy;
  logic        join_done;
  logic        join_committed;
  logic        join_flagged;
  logic        start_refused_core;
  logic        join_aborted;
  logic        abort_refused;
  logic [7:0]  flag_tone;
  logic [79:0] status;
  logic [79:0] snapshot;

  // Ring
  logic        start_request;
  logic [3:0]  start_line;
  logic [2:0]  start_code;
  logic        start_abort;
  logic        start_write;
  logic        write_abort;
  logic        write_both;
  logic        start_pending;
  logic        abort_pending;
  logic        start_refused_ring;
  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  // Scan chains through the partitions
  logic [7:0]  chain [5];

  // Reset the core and raise the link
  join_reset_control u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .unit_reset_n     (unit_reset_n),
    .partition_reset_n(partition_reset_n),
    .link_up          (link_up)
  );

  assign cs_link_up = link_up;

  // Reset the ring
  join_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n_sync(ring_reset_n)
  );

  // Tell the ring side that the core is in reset
  join_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_seen (
    .clk     (ring_clk),
    .rst_n   (ring_reset_n),
    .data_in (unit_reset_n[9]),
    .data_out(core_running_ring)
  );

  assign core_in_reset_ring = ~core_running_ring;

  // Ingest
  join_ingest u_ingest (
    .clk                (clk),
    .rst_n              (unit_reset_n[0]),
    .ef_valid           (ef_valid),
    .ef_ready           (ef_ready),
    .ef_data            (ef_data),
    .ef_line            (ef_line),
    .ef_group           (ef_group),
    .ef_pilot           (ef_pilot),
    .ef_last            (ef_last),
    .join_start         (join_start),
    .estimating         (estimating),
    .pilot_code         (ctl_pilot_code),
    .all_accepted       (all_accepted),
    .stage_write_enable (stage_write_enable),
    .stage_write_address(stage_write_address),
    .stage_write_data   (stage_write_data),
    .distribute_busy    (distribute_busy),
    .symbol_hold        (symbol_hold),
    .symbol_accept      (symbol_accept),
    .symbol_phase       (symbol_phase),
    .symbol_first       (symbol_first),
    .skip_incomplete    (skip_incomplete),
    .skip_range         (skip_range),
    .skip_repeat        (skip_repeat),
    .accepted_count     (accepted_count)
  );

  // Staging buffer
  join_staging u_staging (
    .clk          (clk),
    .rst_n        (unit_reset_n[0]),
    .scan_en      (scan_en),
    .write_enable (stage_write_enable),
    .write_address(stage_write_address),
    .write_data   (stage_write_data),
    .read_enable  (stage_read_enable),
    .read_address (stage_read_address),
    .read_data    (stage_read_data)
  );

  // Pilot signs of the accepted symbol
  join_pilot_gen u_pilot_gen (
    .clk        (clk),
    .load       (symbol_accept),
    .pilot_index(symbol_phase),
    .signs      (signs)
  );

  // Sample distributor
  join_distributor u_distributor (
    .clk               (clk),
    .rst_n             (unit_reset_n[1]),
    .symbol_accept     (symbol_accept),
    .symbol_first      (symbol_first),
    .join_line         (ctl_join_line),
    .signs             (signs),
    .busy              (distribute_busy),
    .stage_read_enable (stage_read_enable),
    .stage_read_address(stage_read_address),
    .stage_read_data   (stage_read_data),
    .sample_ready      (sample_ready),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_line       (sample_line),
    .sample_tone       (sample_tone),
    .sample_sign_line  (sample_sign_line),
    .sample_sign_join  (sample_sign_join),
    .sample_first      (sample_first)
  );

  // Join sequencer
  join_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (unit_reset_n[2]),
    .start_request  (start_request),
    .start_line     (start_line),
    .start_code     (start_code),
    .start_abort    (start_abort),
    .join_start     (join_start),
    .estimating     (estimating),
    .all_accepted   (all_accepted),
    .distribute_busy(distribute_busy),
    .symbol_accept  (symbol_accept),
    .symbol_hold    (symbol_hold),
    .ctl_join_line  (ctl_join_line),
    .ctl_pilot_code (ctl_pilot_code),
    .ctl_start      (ctl_start),
    .ctl_busy       (ctl_busy),
    .ctl_done       (ctl_done),
    .ctl_flag       (ctl_flag),
    .ctl_flag_tone  (ctl_flag_tone),
    .link_up        (link_up),
    .write_idle     (write_idle),
    .cs_commit      (cs_commit),
    .busy           (join_busy),
    .done           (join_done),
    .committed      (join_committed),
    .flagged        (join_flagged),
    .start_refused  (start_refused_core),
    .aborted        (join_aborted),
    .abort_refused  (abort_refused),
    .flag_tone      (flag_tone)
  );

  // Read link
  join_read_link u_read_link (
    .clk             (clk),
    .rst_n           (unit_reset_n[3]),
    .test_enable     (scan_en),
    .link_up         (link_up),
    .load_req_valid  (load_req_valid),
    .load_req_ready  (load_req_ready),
    .load_req_tone   (load_req_tone),
    .load_req_row    (load_req_row),
    .load_req_half   (load_req_half),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_exp        (load_exp),
    .cs_rd_req_valid (cs_rd_req_valid),
    .cs_rd_req_tone  (cs_rd_req_tone),
    .cs_rd_req_row   (cs_rd_req_row),
    .cs_rd_req_half  (cs_rd_req_half),
    .cs_rd_req_credit(cs_rd_req_credit),
    .cs_rd_rsp_valid (cs_rd_rsp_valid),
    .cs_rd_rsp_data  (cs_rd_rsp_data),
    .cs_rd_rsp_exp   (cs_rd_rsp_exp)
  );

  // Drain collection
  for (genvar partition = 0; partition < 4; partition++) begin : g_drain
    join_drain_buffer u_drain_buffer (
      .clk        (clk),
      .rst_n      (unit_reset_n[4+partition]),
      .test_enable(scan_en),
      .drain_valid(drain_valid[partition]),
      .drain_ready(drain_ready[partition]),
      .drain_data (drain_data[partition]),
      .drain_tone (drain_tone[partition]),
      .drain_row  (drain_row[partition]),
      .drain_half (drain_half[partition]),
      .drain_exp  (drain_exp[partition]),
      .head_valid (head_valid[partition]),
      .head_data  (head_data[partition]),
      .head_tag   (head_tag[partition]),
      .pop        (head_pop[partition])
    );
  end

  // Write link
  join_write_link u_write_link (
    .clk         (clk),
    .rst_n       (unit_reset_n[8]),
    .link_up     (link_up),
    .extend_start(ctl_start),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_tag    (head_tag),
    .pop         (head_pop),
    .cs_wr_valid (cs_wr_valid),
    .cs_wr_data  (cs_wr_data),
    .cs_wr_tone  (cs_wr_tone),
    .cs_wr_row   (cs_wr_row),
    .cs_wr_half  (cs_wr_half),
    .cs_wr_exp   (cs_wr_exp),
    .cs_wr_credit(cs_wr_credit),
    .write_idle  (write_idle)
  );

  // Status towards the ring
  assign status = {
    abort_refused,
    join_aborted,
    accepted_count,
    skip_repeat,
    skip_range,
    skip_incomplete,
    flag_tone,
    link_up,
    start_refused_core,
    join_flagged,
    join_committed,
    join_done,
    join_busy
  };

  join_status_handshake #(
    .WIDTH(80)
  ) u_status_handshake (
    .clk          (clk),
    .core_rst_n   (unit_reset_n[9]),
    .status       (status),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .core_in_reset(core_in_reset_ring),
    .snapshot     (snapshot)
  );

  // Start towards the core
  join_start_handshake u_start_handshake (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .core_in_reset(core_in_reset_ring),
    .start_write  (start_write),
    .write_abort  (write_abort),
    .write_both   (write_both),
    .write_line   (register_write_data[3:0]),
    .write_code   (register_write_data[6:4]),
    .start_pending(start_pending),
    .abort_pending(abort_pending),
    .start_refused(start_refused_ring),
    .clk          (clk),
    .core_rst_n   (unit_reset_n[9]),
    .start_request(start_request),
    .start_line   (start_line),
    .start_code   (start_code),
    .start_abort  (start_abort)
  );

  // Ring node and registers
  join_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data)
  );

  join_ring_registers u_ring_registers (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .start_write        (start_write),
    .write_abort        (write_abort),
    .write_both         (write_both),
    .start_pending      (start_pending),
    .abort_pending      (abort_pending),
    .start_refused_ring (start_refused_ring),
    .snapshot           (snapshot)
  );

  // Partitions
  // Chain 8 stays open in the RTL. It is stitched through the ring flops with
  // the other chains after synthesis.
  assign chain[0] = scan_in[7:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic ring_chain_in;
  assign ring_chain_in = scan_in[8];
  /* verilator lint_on UNUSEDSIGNAL */

  join_partition u_partition0 (
    .clk             (clk),
    .rst_n           (partition_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (chain[0]),
    .scan_out        (chain[1]),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready[0]),
    .sample_data     (sample_data[15:0]),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .load_req_valid  (load_req_valid[0]),
    .load_req_ready  (load_req_ready[0]),
    .load_req_tone   (load_req_tone[0]),
    .load_req_row    (load_req_row[0]),
    .load_req_half   (load_req_half[0]),
    .load_valid      (load_valid[0]),
    .load_data       (load_data[0]),
    .load_exp        (load_exp[0]),
    .drain_valid     (drain_valid[0]),
    .drain_ready     (drain_ready[0]),
    .drain_data      (drain_data[0]),
    .drain_tone      (drain_tone[0]),
    .drain_row       (drain_row[0]),
    .drain_half      (drain_half[0]),
    .drain_exp       (drain_exp[0]),
    .ctl_join_line   (ctl_join_line),
    .ctl_pilot_code  (ctl_pilot_code),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[0]),
    .ctl_done        (ctl_done[0]),
    .ctl_flag        (ctl_flag[0]),
    .ctl_flag_tone   (ctl_flag_tone[0])
  );

  join_partition u_partition1 (
    .clk             (clk),
    .rst_n           (partition_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (chain[1]),
    .scan_out        (chain[2]),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready[1]),
    .sample_data     (sample_data[31:16]),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .load_req_valid  (load_req_valid[1]),
    .load_req_ready  (load_req_ready[1]),
    .load_req_tone   (load_req_tone[1]),
    .load_req_row    (load_req_row[1]),
    .load_req_half   (load_req_half[1]),
    .load_valid      (load_valid[1]),
    .load_data       (load_data[1]),
    .load_exp        (load_exp[1]),
    .drain_valid     (drain_valid[1]),
    .drain_ready     (drain_ready[1]),
    .drain_data      (drain_data[1]),
    .drain_tone      (drain_tone[1]),
    .drain_row       (drain_row[1]),
    .drain_half      (drain_half[1]),
    .drain_exp       (drain_exp[1]),
    .ctl_join_line   (ctl_join_line),
    .ctl_pilot_code  (ctl_pilot_code),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[1]),
    .ctl_done        (ctl_done[1]),
    .ctl_flag        (ctl_flag[1]),
    .ctl_flag_tone   (ctl_flag_tone[1])
  );

  join_partition u_partition2 (
    .clk             (clk),
    .rst_n           (partition_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (chain[2]),
    .scan_out        (chain[3]),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready[2]),
    .sample_data     (sample_data[47:32]),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .load_req_valid  (load_req_valid[2]),
    .load_req_ready  (load_req_ready[2]),
    .load_req_tone   (load_req_tone[2]),
    .load_req_row    (load_req_row[2]),
    .load_req_half   (load_req_half[2]),
    .load_valid      (load_valid[2]),
    .load_data       (load_data[2]),
    .load_exp        (load_exp[2]),
    .drain_valid     (drain_valid[2]),
    .drain_ready     (drain_ready[2]),
    .drain_data      (drain_data[2]),
    .drain_tone      (drain_tone[2]),
    .drain_row       (drain_row[2]),
    .drain_half      (drain_half[2]),
    .drain_exp       (drain_exp[2]),
    .ctl_join_line   (ctl_join_line),
    .ctl_pilot_code  (ctl_pilot_code),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[2]),
    .ctl_done        (ctl_done[2]),
    .ctl_flag        (ctl_flag[2]),
    .ctl_flag_tone   (ctl_flag_tone[2])
  );

  join_partition u_partition3 (
    .clk             (clk),
    .rst_n           (partition_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (chain[3]),
    .scan_out        (chain[4]),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready[3]),
    .sample_data     (sample_data[63:48]),
    .sample_line     (sample_line),
    .sample_tone     (sample_tone),
    .sample_sign_line(sample_sign_line),
    .sample_sign_join(sample_sign_join),
    .sample_first    (sample_first),
    .load_req_valid  (load_req_valid[3]),
    .load_req_ready  (load_req_ready[3]),
    .load_req_tone   (load_req_tone[3]),
    .load_req_row    (load_req_row[3]),
    .load_req_half   (load_req_half[3]),
    .load_valid      (load_valid[3]),
    .load_data       (load_data[3]),
    .load_exp        (load_exp[3]),
    .drain_valid     (drain_valid[3]),
    .drain_ready     (drain_ready[3]),
    .drain_data      (drain_data[3]),
    .drain_tone      (drain_tone[3]),
    .drain_row       (drain_row[3]),
    .drain_half      (drain_half[3]),
    .drain_exp       (drain_exp[3]),
    .ctl_join_line   (ctl_join_line),
    .ctl_pilot_code  (ctl_pilot_code),
    .ctl_start       (ctl_start),
    .ctl_busy        (ctl_busy[3]),
    .ctl_done        (ctl_done[3]),
    .ctl_flag        (ctl_flag[3]),
    .ctl_flag_tone   (ctl_flag_tone[3])
  );

  assign scan_out = {1'b0, chain[4]};

endmodule
