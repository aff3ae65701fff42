// One FLIT buffer bank: a short write queue in front of a single-port SRAM, shared in fixed time slots.
module kvc_buffer_bank #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_slot,       // this cycle belongs to the write queue
  input  logic         push_a_valid,
  input  logic [7:0]   push_a_addr,
  input  logic [127:0] push_a_data,
  input  logic         push_b_valid,
  input  logic [7:0]   push_b_addr,
  input  logic [127:0] push_b_data,
  input  logic         read_valid,       // read in the next cycle, which is a read slot
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data         // one cycle after the read slot
);

  localparam int IDX_W = $clog2(DEPTH);

  logic [7:0]       entry_addr [DEPTH];
  logic [127:0]     entry_data [DEPTH];
  logic [IDX_W-1:0] head;
  logic [IDX_W-1:0] tail;
  logic [IDX_W:0]   count;
  logic             read_q;
  logic [7:0]       read_addr_q;

  logic             pending;
  logic             pop;
  logic [IDX_W-1:0] tail_next_slot;
  logic [1:0]       pushes;

  assign pending = (count != '0);
  assign pop = write_slot && pending;
  assign tail_next_slot = tail + IDX_W'(1);
  assign pushes = {1'b0, push_a_valid} + {1'b0, push_b_valid};

  // WRITE QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + IDX_W'(1);
      end
      tail <= tail + IDX_W'(pushes);
      count <= count + (IDX_W+1)'(pushes) - (IDX_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_a_valid) begin
      entry_addr[tail] <= push_a_addr;
      entry_data[tail] <= push_a_data;
    end
    if (push_b_valid) begin
      entry_addr[push_a_valid ? tail_next_slot : tail] <= push_b_addr;
      entry_data[push_a_valid ? tail_next_slot : tail] <= push_b_data;
    end
  end

  // The write schedule bounds the queue below its depth, and a read never meets a write slot.
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (count + (IDX_W+1)'(pushes) - (IDX_W+1)'(pop)) <= (IDX_W+1)'(DEPTH));
  read_only_in_read_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_q && write_slot));

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_addr_q <= read_addr;
    end
  end

  // MACRO
  kvc_sram_sp_256x128 u_sram (
    .clk  (clk),
    .ce   (pop || (!write_slot && read_q)),
    .we   (pop),
    .addr (write_slot ? entry_addr[head] : read_addr_q),
    .wdata(entry_data[head]),
    .rdata(read_data)
  );

endmodule
