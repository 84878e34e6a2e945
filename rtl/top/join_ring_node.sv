// Register ring node

module join_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Registers
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  logic        word_valid;
  logic [15:0] word;
  logic        expect_data;
  logic        is_header;
  logic        is_data;
  logic        header_read;
  logic        header_served;
  logic [5:0]  header_hops;
  logic        header_target;
  logic [15:0] header_out;
  logic        frame_target;
  logic        frame_read;
  logic [7:0]  frame_address;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word <= ring_in_data;
    end
  end

  // Tell headers from data words
  // A valid word is a header unless it directly follows a header.
  assign is_header = word_valid & ~expect_data;
  assign is_data = word_valid & expect_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= is_header;
    end
  end

  // Decode the header
  assign header_read = word[15];
  assign header_served = word[14];
  assign header_hops = word[13:8];
  assign header_target = ~header_served & (header_hops == 6'd0);

  always_comb begin
    header_out = word;
    if (header_target) begin
      header_out[14] = 1'b1;
    end else if (!header_served) begin
      header_out[13:8] = header_hops - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_target <= 1'b0;
      frame_read <= 1'b0;
      frame_address <= '0;
    end else if (is_header) begin
      frame_target <= header_target;
      frame_read <= header_read;
      frame_address <= word[7:0];
    end
  end

  // Serve the data word of a frame for this node
  assign register_write = is_data & frame_target & ~frame_read;
  assign register_address = frame_address;
  assign register_write_data = word;

  // Forward every word two cycles after it arrived
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= word_valid;
      if (is_header) begin
        ring_out_data <= header_out;
      end else if (is_data && frame_target && frame_read) begin
        ring_out_data <= register_read_data;
      end else begin
        ring_out_data <= word;
      end
    end
  end

endmodule
