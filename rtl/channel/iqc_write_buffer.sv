// Four-word coefficient write buffer, each word behind its own clock gate
module iqc_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [1:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [1:0]  ram_word,
  output logic [63:0] ram_data,
  input  logic [1:0]  load_word,
  output logic [63:0] load_data
);

  logic [63:0] words [4];

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic word_clk;
    logic [63:0] held;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable && write_word == 2'(w)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= write_data;
    end

    assign words[w] = held;
  end

  assign ram_data = words[ram_word];
  assign load_data = words[load_word];

endmodule
