// Sample distributor

module join_distributor (
  input  logic        clk,
  input  logic        rst_n,

  // Accepted symbol
  input  logic        symbol_accept,
  input  logic        symbol_first,
  input  logic [3:0]  join_line,
  input  logic [15:0] signs,
  output logic        busy,

  // Staging read
  output logic [3:0]  stage_read_enable,
  output logic [7:0]  stage_read_address,
  input  logic [63:0] stage_read_data [4],

  // Sample bus
  input  logic [3:0]  sample_ready,
  output logic        sample_valid,
  output logic [63:0] sample_data,
  output logic [3:0]  sample_line,
  output logic [5:0]  sample_tone,
  output logic        sample_sign_line,
  output logic        sample_sign_join,
  output logic        sample_first
);

  logic [3:0] ready_seen;
  logic       issuing;
  logic       first_symbol;
  logic [5:0] group;
  logic [3:0] position;
  logic [3:0] other_line;
  logic [3:0] line;
  logic       spacing;
  logic       issue;
  logic       last_issue;
  logic       read_valid;
  logic [1:0] read_bank;
  logic [3:0] read_line;
  logic [5:0] read_group;
  logic       read_sign_line;
  logic       read_sign_join;
  logic       data_valid;
  logic [1:0] data_bank;
  logic [3:0] data_line;
  logic [5:0] data_group;
  logic       data_sign_line;
  logic       data_sign_join;

  // Register the partition readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= sample_ready;
    end
  end

  // Order the lines of a group, joining line first
  assign other_line = position - 4'd1;
  assign line = (position == 4'd0) ? join_line
              : (other_line < join_line) ? other_line
              : position;

  // Issue at most one sample every two cycles
  assign issue = issuing & ~spacing & (&ready_seen);
  assign last_issue = issue & (group == 6'd63) & (position == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      first_symbol <= 1'b0;
      group <= '0;
      position <= '0;
      spacing <= 1'b0;
    end else begin
      spacing <= issue;
      if (symbol_accept) begin
        issuing <= 1'b1;
        first_symbol <= symbol_first;
        group <= '0;
        position <= '0;
      end else if (issue) begin
        position <= position + 4'd1;
        if (position == 4'd15) begin
          group <= group + 6'd1;
        end
        if (last_issue) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Read the sample from its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read_enable <= '0;
      read_valid <= 1'b0;
    end else begin
      stage_read_enable <= {4{issue}} & (4'b0001 << line[1:0]);
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_read_address <= {line[3:2], group};
      read_bank <= line[1:0];
      read_line <= line;
      read_group <= group;
      read_sign_line <= signs[line];
      read_sign_join <= signs[join_line];
    end
  end

  // Wait for the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_bank <= read_bank;
      data_line <= read_line;
      data_group <= read_group;
      data_sign_line <= read_sign_line;
      data_sign_join <= read_sign_join;
    end
  end

  // Drive the sample bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_line <= '0;
      sample_tone <= '0;
      sample_sign_line <= 1'b0;
      sample_sign_join <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= data_valid;
      if (data_valid) begin
        sample_line <= data_line;
        sample_tone <= data_group;
        sample_sign_line <= data_sign_line;
        sample_sign_join <= data_sign_join;
        sample_first <= first_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      sample_data <= stage_read_data[data_bank];
    end
  end

  assign busy = issuing | read_valid | data_valid | sample_valid;

endmodule
