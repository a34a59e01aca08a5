module pucch_rebuf (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         bank_req,
  input  logic [9:0]   bank_addr,
  output logic         bank_gnt,
  output logic [127:0] bank_rdata
);

  logic [1:0]   read_bank;
  logic [1:0]   read_bank_q;
  logic [3:0]   bank_write;
  logic [3:0]   bank_access;
  logic [7:0]   bank_word [0:3];
  logic [127:0] bank_data [0:3];

  // an ingress write wins over a read of the same bank
  assign read_bank = bank_addr[9:8];
  assign bank_gnt = bank_req & ~(write_valid & (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_q <= 2'd0;
    end else if (bank_gnt) begin
      read_bank_q <= read_bank;
    end
  end

  assign bank_rdata = bank_data[read_bank_q];

  for (genvar b = 0; b < 4; b++) begin : banks
    assign bank_write[b] = write_valid & (write_bank == 2'(b));
    assign bank_access[b] = bank_write[b] | (bank_gnt & (read_bank == 2'(b)));
    assign bank_word[b] = bank_write[b] ? write_addr : bank_addr[7:0];

    pucch_sram_re bank (
      .clk(clk),
      .req(bank_access[b]),
      .we(bank_write[b]),
      .addr(bank_word[b]),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

endmodule
