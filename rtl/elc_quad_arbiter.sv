// Quad write arbiter
module elc_quad_arbiter (
  input  logic [1:0]   phase,

  input  logic [3:0]   even_request,
  input  logic [27:0]  even_address,
  input  logic [127:0] even_data,
  input  logic [3:0]   odd_request,
  input  logic [27:0]  odd_address,
  input  logic [127:0] odd_data,

  output logic         even_write,
  output logic [8:0]   even_sram_address,
  output logic [31:0]  even_sram_data,
  output logic         odd_write,
  output logic [8:0]   odd_sram_address,
  output logic [31:0]  odd_sram_data
);

  // Give both ports to the lane whose slot this is
  assign even_write = even_request[phase];
  assign even_sram_address = {phase, even_address[7*phase +: 7]};
  assign even_sram_data = even_data[32*phase +: 32];

  assign odd_write = odd_request[phase];
  assign odd_sram_address = {phase, odd_address[7*phase +: 7]};
  assign odd_sram_data = odd_data[32*phase +: 32];

endmodule
