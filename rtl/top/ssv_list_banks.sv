// The two display-list banks. A link write takes its bank's port ahead of a
// distributor read, although the two never meet on one bank in operation.
module ssv_list_banks (
  input  logic            clk,
  input  logic            rst_n,

  // link writes
  input  logic            write_req,
  input  logic            write_bank,
  input  logic [8:0]      write_addr,
  input  logic [63:0]     write_data,

  // distributor reads
  input  logic            read_req,
  input  logic            read_bank,
  input  logic [8:0]      read_addr,
  output logic [1:0][63:0] read_data,

  // memory BIST collars
  input  logic            bist_mode,
  input  logic            bist_req,
  input  logic            bist_write,
  input  logic [8:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_clear,
  output logic [1:0]      bist_fail
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       port_req;
    logic [8:0] port_addr;

    assign write_here = write_req && (write_bank == 1'(b));
    assign read_here = read_req && (read_bank == 1'(b));
    assign port_req = write_here || read_here;
    assign port_addr = write_here ? write_addr : read_addr;

    ssv_sram_512x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (port_req),
      .write      (write_here),
      .addr       (port_addr),
      .wdata      (write_data),
      .wmask      ({64{1'b1}}),
      .rdata      (read_data[b]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

endmodule
