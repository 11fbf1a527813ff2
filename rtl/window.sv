// Payload window of one lane

module window
  import firefinch_pkg::*;
(
  input  logic                    clk,

  input  logic                    read_valid,
  input  logic [CONTEXT_W-1:0]    read_context,
  input  logic [WORD_INDEX_W-1:0] read_word,
  output logic [63:0]             read_data,

  input  logic                    write_valid,
  input  logic [CONTEXT_W-1:0]    write_context,
  input  logic [WORD_INDEX_W-1:0] write_word,
  input  logic [63:0]             write_data
);

  localparam int ADDR_W = $clog2(WINDOW_DEPTH);

  logic [ADDR_W-1:0] read_addr;
  logic [ADDR_W-1:0] write_addr;

  // address the context's own words
  assign read_addr = ADDR_W'({read_context, read_word});
  assign write_addr = ADDR_W'({write_context, write_word});

  sram_64x64_1r1w u_window (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    (read_addr),
    .rdata        (read_data),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .wdata        (write_data)
  );

endmodule
