// Register map of the top stop on the ring.
module gpifo_top_regs
  import gpifo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,
  input  logic [STAT_W-1:0]     enq_count [PORTS],
  input  logic [STAT_W-1:0]     deq_count [PORTS],
  input  logic [STAT_W-1:0]     wait_count [PORTS]
);

  localparam logic [REG_ADDR_W-1:0] TOP_INFO = 12'h000;
  localparam logic [REG_ADDR_W-1:0] TOP_SCRATCH = 12'h001;
  localparam logic [REG_ADDR_W-1:0] COUNT_BASE = 12'h010;
  localparam int KINDS = 3;               // enqueue, dequeue, wait
  localparam int HIGH_W = STAT_W - 32;

  logic [31:0]       scratch;
  logic [HIGH_W-1:0] high_latch [PORTS][KINDS];

  // DECODE
  // Port p owns the eight words from 0x010 + 8p, of which the first six are
  // used, low and high word of each counter in turn.
  logic [REG_ADDR_W-1:0] count_offset;
  logic [1:0]            port;
  logic [1:0]            kind;
  logic                  high_word;
  logic                  is_info;
  logic                  is_scratch;
  logic                  is_count;

  assign count_offset = reg_addr - COUNT_BASE;
  assign port = count_offset[4:3];
  assign kind = count_offset[2:1];
  assign high_word = count_offset[0];
  assign is_info = reg_addr == TOP_INFO;
  assign is_scratch = reg_addr == TOP_SCRATCH;
  assign is_count = reg_addr >= COUNT_BASE && count_offset < REG_ADDR_W'(8 * PORTS) && kind != 2'd3;

  logic [STAT_W-1:0] count;
  logic [HIGH_W-1:0] high;

  always_comb begin
    case (kind)
      2'd0: begin
        count = enq_count[port];
        high = high_latch[port][0];
      end
      2'd1: begin
        count = deq_count[port];
        high = high_latch[port][1];
      end
      default: begin
        count = wait_count[port];
        high = high_latch[port][2];
      end
    endcase
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    if (is_info) begin
      reg_rdata[7:0] = 8'(SUBLISTS);
      reg_rdata[11:8] = 4'(PORTS);
    end else if (is_scratch) begin
      reg_rdata = scratch;
    end else if (is_count && high_word) begin
      reg_rdata[HIGH_W-1:0] = high;
    end else if (is_count) begin
      reg_rdata = count[31:0];
    end
  end

  assign reg_error = !(is_info || is_scratch || is_count) || (reg_write && !is_scratch);

  // WRITE AND LATCH
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scratch <= '0;
    end else if (reg_req && reg_write && is_scratch) begin
      scratch <= reg_wdata;
    end
  end

  // The low read takes the high half of the same sample for the next high read.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < KINDS; k++) begin
          high_latch[p][k] <= '0;
        end
      end
    end else if (reg_req && !reg_write && is_count && !high_word) begin
      for (int k = 0; k < KINDS; k++) begin
        if (kind == 2'(k)) begin
          high_latch[port][k] <= count[STAT_W-1:32];
        end
      end
    end
  end

endmodule
