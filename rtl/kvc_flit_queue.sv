// Small FLIT queue with up to two pushes a cycle and registered room flags.
module kvc_flit_queue #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_a,
  input  logic [WIDTH-1:0] push_a_data,
  input  logic             push_b,          // only together with push_a
  input  logic [WIDTH-1:0] push_b_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room_one,        // at least one place, from last cycle's state
  output logic             room_two
);

  localparam int IDX_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [IDX_W-1:0] head;
  logic [IDX_W-1:0] tail;
  logic [IDX_W:0]   count;
  logic [IDX_W:0]   count_next;
  logic             take;

  assign take = pop && head_valid;
  assign count_next = count + (IDX_W+1)'(push_a) + (IDX_W+1)'(push_b) - (IDX_W+1)'(take);
  assign head_valid = (count != '0);
  assign head_data = storage[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      if (take) begin
        head <= head + IDX_W'(1);
      end
      tail <= tail + IDX_W'(push_a) + IDX_W'(push_b);
      count <= count_next;
      room_one <= (count_next <= (IDX_W+1)'(DEPTH - 1));
      room_two <= (count_next <= (IDX_W+1)'(DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (push_a) begin
      storage[tail] <= push_a_data;
    end
    if (push_b) begin
      storage[tail + IDX_W'(1)] <= push_b_data;
    end
  end

endmodule
