// Register map and event counters of the partition.
module gpifo_part_regs
  import gpifo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,
  input  logic                   entry_in,
  input  logic                   entry_out,
  input  logic [8:0]             free_count,
  input  logic                   split_done,
  input  logic                   refill_start,
  input  logic                   lost_slot,
  output logic [12:0]            occupancy,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [RING_DATA_W-1:0] reg_wdata,
  output logic [RING_DATA_W-1:0] reg_rdata,
  output logic                   reg_error
);

  localparam logic [REG_ADDR_W-1:0] PART_INFO = 12'h000;
  localparam logic [REG_ADDR_W-1:0] OCCUPANCY = 12'h001;
  localparam logic [REG_ADDR_W-1:0] FREE_SUBLISTS = 12'h002;
  localparam logic [REG_ADDR_W-1:0] SPLIT_COUNT = 12'h003;
  localparam logic [REG_ADDR_W-1:0] REFILL_COUNT = 12'h004;
  localparam logic [REG_ADDR_W-1:0] LOST_SLOTS = 12'h005;
  localparam logic [REG_ADDR_W-1:0] PART_SCRATCH = 12'h006;
  localparam logic [REG_ADDR_W-1:0] RESERVED = 12'h007;

  logic [31:0] split_count;
  logic [31:0] refill_count;
  logic [31:0] lost_slots;
  logic [31:0] scratch;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      split_count <= '0;
      refill_count <= '0;
      lost_slots <= '0;
      scratch <= '0;
    end else begin
      occupancy <= occupancy + 13'(entry_in) - 13'(entry_out);
      split_count <= split_count + 32'(split_done);
      refill_count <= refill_count + 32'(refill_start);
      lost_slots <= lost_slots + 32'(lost_slot);
      if (reg_req && reg_write && reg_addr == PART_SCRATCH)
        scratch <= reg_wdata;
    end
  end

  // READ MUX
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      PART_INFO:     reg_rdata = {22'd0, part_id, 8'(SUBLISTS)};
      OCCUPANCY:     reg_rdata = 32'(occupancy);
      FREE_SUBLISTS: reg_rdata = 32'(free_count);
      SPLIT_COUNT:   reg_rdata = split_count;
      REFILL_COUNT:  reg_rdata = refill_count;
      LOST_SLOTS:    reg_rdata = lost_slots;
      PART_SCRATCH:  reg_rdata = scratch;
      RESERVED:      reg_rdata = '0;
      default:       reg_error = 1'b1;
    endcase
    if (reg_write && reg_addr != PART_SCRATCH)
      reg_error = 1'b1;
    if (reg_error)
      reg_rdata = '0;
  end

endmodule
