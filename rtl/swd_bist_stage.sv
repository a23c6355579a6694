// BIST access register of one set of four banks, on the clock of the set's second bank.
module swd_bist_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,          // BIST access to a bank of this set at the next edge
  input  logic        port_wen,
  input  logic        port_ren,
  input  logic [8:0]  port_address,
  input  logic [31:0] port_data,
  input  logic [31:0] port_mask,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic [31:0] bist_data,
  output logic [31:0] bist_mask
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else if (select) begin
      bist_write <= port_wen;
      bist_read <= port_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      bist_address <= port_address;
      bist_data <= port_data;
      bist_mask <= port_mask;
    end
  end

endmodule
