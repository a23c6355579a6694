// SRAM BIST port: port registers, bank select and the read data return.
module swd_bist (
  input  logic             clk,
  input  logic             rst_n,

  // PORT
  input  logic [2:0]       bist_bank,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [31:0]      bist_din,
  input  logic [31:0]      bist_bm,
  output logic [31:0]      bist_dout,
  input  logic             bist_active,

  // BANKS
  output logic [7:0]       bank_select,    // the bank's A_BIST_MEN takes the access at the next edge
  output logic [1:0]       set_select,     // the set's stage registers take the access at the next edge
  output logic             port_wen,
  output logic             port_ren,
  output logic [8:0]       port_address,
  output logic [31:0]      port_data,
  output logic [31:0]      port_mask,
  input  logic [7:0][31:0] bank_read_data
);

  // PORT REGISTERS
  logic        port_active;      // bist_active in the cycle the access was offered
  logic        port_men;
  logic [2:0]  port_bank;
  logic        access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_active <= 1'b0;
      port_men <= 1'b0;
    end else begin
      port_active <= bist_active;
      port_men <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_men) begin
      port_wen <= bist_wen;
      port_ren <= bist_ren;
      port_bank <= bist_bank;
      port_address <= bist_addr;
      port_data <= bist_din;
      port_mask <= bist_bm;
    end
  end

  always_comb begin
    access = port_men & port_active;
    for (int bank = 0; bank < 8; bank++) begin
      bank_select[bank] = access & (port_bank == 3'(bank));
    end
    for (int set = 0; set < 2; set++) begin
      set_select[set] = access & (port_bank[2] == 1'(set));
    end
  end

  // READ RETURN
  // The set's stage register, macro and read register follow the port register, so the word
  // reaches bist_dout four edges after the port sampled the access.
  logic [3:1]      read_valid;
  logic [3:1][2:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      bist_dout <= '0;
    end else begin
      read_valid <= {read_valid[2:1], access & port_ren};
      if (read_valid[3]) begin
        bist_dout <= bank_read_data[read_bank[3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[2:1], port_bank};
  end

endmodule
