// Core reset tree and link-up

module join_reset_control #(
  parameter int UNITS = 10,
  parameter int LINK_UP_DELAY = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] unit_reset_n,
  output logic [3:0]       partition_reset_n,
  output logic             link_up
);

  logic       synchronized_reset_n;
  logic       reset_stage_n;
  logic       link_reset_n;
  logic [3:0] link_delay;

  // Synchronize the pin
  join_reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n_sync(synchronized_reset_n)
  );

  // Pipeline the reset to every unit and partition
  // The last stage is kept once per unit and once per partition, so that each
  // copy can be placed beside the logic that it drives. All copies change on
  // the same edge.
  always_ff @(posedge clk) begin
    reset_stage_n <= synchronized_reset_n;
    unit_reset_n <= {UNITS{reset_stage_n}};
    partition_reset_n <= {4{reset_stage_n}};
    link_reset_n <= reset_stage_n;
  end

  // Raise the link after every partition has left reset
  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      link_delay <= '0;
      link_up <= 1'b0;
    end else begin
      if (link_delay != 4'(LINK_UP_DELAY)) begin
        link_delay <= link_delay + 4'd1;
      end
      link_up <= (link_delay == 4'(LINK_UP_DELAY));
    end
  end

endmodule
