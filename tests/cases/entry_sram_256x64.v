// Entry bank 0 of a slice synthesized on the withdrawn 256x64 memory
module l2pc_data_bank0 (core_clk, addr, wdata, write, enable, rdata);
  input core_clk;
  input [7:0] addr;
  input [63:0] wdata;
  input write;
  input enable;
  output [63:0] rdata;

  fakeram_256x64 \u_data.g_bank[0].u_sram.u_macro  (.clk(core_clk),
    .addr_in(addr),
    .wd_in(wdata),
    .we_in(write),
    .ce_in(enable),
    .rd_out(rdata));
endmodule
