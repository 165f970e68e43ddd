// Candidate start sectors of one line in its device set
module cte_hash (
  input  logic [29:0] set_addr,
  input  logic [6:0]  line,
  output logic [31:0] candidates
);

  logic [39:0] key;
  logic [39:0] key_rot11;
  logic [39:0] key_rot23;

  function automatic logic [7:0] fold8(input logic [39:0] value);
    fold8 = value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24] ^ value[39:32];
  endfunction

  assign key = {3'b000, set_addr, line};
  assign key_rot11 = {key[28:0], key[39:29]};
  assign key_rot23 = {key[16:0], key[39:17]};

  assign candidates[7:0] = {line, 1'b0};
  assign candidates[15:8] = fold8(key) ^ 8'h5B;
  assign candidates[23:16] = fold8(key_rot11) ^ 8'hA7;
  assign candidates[31:24] = fold8(key_rot23) ^ 8'h3D;

endmodule
