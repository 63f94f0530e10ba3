// Unload engine

module trig_unload (
  input  logic       clk,
  input  logic       reset,
  input  logic       arm,
  input  logic       start,
  input  logic       memory,
  input  logic       pull,
  input  logic [8:0] write_index,
  input  logic       ring_full,
  output logic [1:0] read_ring,
  output logic       read_log,
  output logic [7:0] read_address,
  output logic       word_valid,
  output logic       word_last,
  output logic       word_header,
  output logic       word_memory,
  output logic       word_bank,
  output logic [9:0] word_count
);

  logic       log_full;
  logic       pull_delayed;
  logic       active;
  logic       header_due;
  logic       unload_memory;
  logic [9:0] remaining;
  logic [8:0] read_index;
  logic       request;

  // Request stage
  logic       request_valid;
  logic       request_last;
  logic       request_header;
  logic       request_memory;
  logic       request_bank;
  logic [9:0] request_count;

  assign log_full = ring_full | write_index[8];

  // Serve each pull one cycle late, so that the word leaves five cycles after the pin
  always_ff @(posedge clk)
    pull_delayed <= pull;

  assign request = pull_delayed & active & ~arm;

  // Step through the header and the entries, oldest first
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      header_due <= 1'b1;
      unload_memory <= memory;
      if (memory) begin
        remaining <= log_full ? 10'd256 : {2'b00, write_index[7:0]};
        read_index <= log_full ? {1'b0, write_index[7:0]} : 9'd0;
      end else begin
        remaining <= ring_full ? 10'd512 : {1'b0, write_index};
        read_index <= ring_full ? write_index : 9'd0;
      end
    end else if (request) begin
      if (header_due) begin
        header_due <= 1'b0;
        active <= remaining != 10'd0;
      end else begin
        remaining <= remaining - 10'd1;
        read_index <= read_index + 9'd1;
        active <= remaining != 10'd1;
      end
    end
  end

  // Address the memories
  always_ff @(posedge clk) begin
    read_ring[0] <= request & ~header_due & ~unload_memory & ~read_index[0];
    read_ring[1] <= request & ~header_due & ~unload_memory & read_index[0];
    read_log <= request & ~header_due & unload_memory;
    read_address <= unload_memory ? read_index[7:0] : read_index[8:1];
    request_valid <= request;
    request_last <= header_due ? remaining == 10'd0 : remaining == 10'd1;
    request_header <= header_due;
    request_memory <= unload_memory;
    request_bank <= read_index[0];
    request_count <= remaining;
  end

  // Wait for the read data
  always_ff @(posedge clk) begin
    word_valid <= request_valid;
    word_last <= request_last;
    word_header <= request_header;
    word_memory <= request_memory;
    word_bank <= request_bank;
    word_count <= request_count;
  end

endmodule
