// Load engine with slot counts kept to 128

module load_slot_limit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       join_line,

  input  logic             request_ready,
  output logic             load_req_valid,
  output logic [5:0]       load_req_tone,
  output logic [3:0]       load_req_row,
  output logic             load_req_half,

  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic [4:0]       beat_exp,

  output logic             load_push,
  output logic [1:0]       load_bank,
  output logic [6:0]       load_address,
  output logic [63:0]      load_data,
  output logic             load_exp_we,
  output logic [1:0]       load_exp_slot,
  output logic [3:0]       load_exp_row,
  output logic [4:0]       load_exp_data,
  input  logic [3:0]       load_written,
  input  logic [3:0][1:0]  load_written_slot,

  input  logic [3:0]       in_slot_release,
  output logic [3:0]       in_slot_full
);

  // Count the words of each slot as the engine does, and drop a cycle's words that would pass 128
  logic [3:0][7:0] words;
  logic [3:0][7:0] offered;
  logic [3:0]      dropped;
  logic [3:0]      passed_written;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      offered[slot] = words[slot];
      for (int bank = 0; bank < 4; bank++) begin
        offered[slot] = offered[slot] + {7'd0, load_written[bank] && (load_written_slot[bank] == 2'(slot))};
      end
      dropped[slot] = offered[slot] > 8'd128;
    end
    for (int bank = 0; bank < 4; bank++) begin
      passed_written[bank] = load_written[bank] && !dropped[load_written_slot[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      words <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (offered[slot] == 8'd128) begin
          words[slot] <= 8'd0;
        end else if (!dropped[slot]) begin
          words[slot] <= offered[slot];
        end
      end
    end
  end

  join_load_engine u_load (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .join_line        (join_line),
    .request_ready    (request_ready),
    .load_req_valid   (load_req_valid),
    .load_req_tone    (load_req_tone),
    .load_req_row     (load_req_row),
    .load_req_half    (load_req_half),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_exp         (beat_exp),
    .load_push        (load_push),
    .load_bank        (load_bank),
    .load_address     (load_address),
    .load_data        (load_data),
    .load_exp_we      (load_exp_we),
    .load_exp_slot    (load_exp_slot),
    .load_exp_row     (load_exp_row),
    .load_exp_data    (load_exp_data),
    .load_written     (passed_written),
    .load_written_slot(load_written_slot),
    .in_slot_release  (in_slot_release),
    .in_slot_full     (in_slot_full)
  );

endmodule
