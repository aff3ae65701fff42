// Atomic unit: one 16-byte read-modify-write at a time, with the add split over two cycles.
module vault_atomic #(
  parameter int ENTRY_W = 6
) (
  input  logic               ck_dram,
  input  logic               rst_n,

  // PICK, CYCLE 0
  input  logic               pick_valid,
  input  logic [1:0]         pick_kind,
  input  logic [ENTRY_W-1:0] pick_entry,
  input  logic [4:0]         pick_rline,
  input  logic               pick_atomic,
  input  logic [2:0]         pick_op,

  // OPERAND AND OLD VALUE
  input  logic               operand_valid,
  input  logic [127:0]       wbuf_beat,
  input  logic               old_valid,
  input  logic [127:0]       old_data,
  input  logic               old_corrected,
  input  logic               old_uncorrectable,

  // TO THE SCHEDULER AND WRITE PATH
  output logic               atomic_ready,
  output logic               atomic_abort,
  output logic               atomic_busy,
  output logic [ENTRY_W-1:0] atomic_entry,
  output logic [127:0]       atomic_result,
  output logic [4:0]         atomic_rline,
  output logic               atomic_corrected
);

  import kvc_pkg::*;

  logic         start;
  logic         write_picked;
  logic         abort_now;
  logic [2:0]   op;
  logic [127:0] old_value;
  logic [127:0] operand;
  logic         have_old;
  logic         have_operand;
  logic         computing;
  logic         low_done;

  assign start = pick_valid && pick_atomic && (pick_kind == 2'd0);
  assign write_picked = pick_valid && (pick_kind == 2'd3);
  assign abort_now = atomic_busy && old_valid && old_uncorrectable;

  // CONTROL
  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      atomic_busy <= 1'b0;
      atomic_ready <= 1'b0;
      atomic_abort <= 1'b0;
      have_old <= 1'b0;
      have_operand <= 1'b0;
      computing <= 1'b0;
      low_done <= 1'b0;
    end else begin
      atomic_abort <= abort_now;
      low_done <= computing;
      computing <= 1'b0;
      if (start) begin
        atomic_busy <= 1'b1;
        have_old <= 1'b0;
        have_operand <= 1'b0;
      end else if (abort_now || write_picked) begin
        atomic_busy <= 1'b0;
        atomic_ready <= 1'b0;
        have_old <= 1'b0;
        have_operand <= 1'b0;
      end else begin
        if (operand_valid) begin
          have_operand <= 1'b1;
        end
        if (old_valid) begin
          have_old <= 1'b1;
        end
        if (have_old && have_operand && !computing && !low_done && !atomic_ready) begin
          computing <= 1'b1;
        end
        if (low_done) begin
          atomic_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ck_dram) begin
    if (start) begin
      atomic_entry <= pick_entry;
      atomic_rline <= pick_rline;
      op <= pick_op;
    end
  end

  always_ff @(posedge ck_dram) begin
    if (operand_valid) begin
      operand <= wbuf_beat;
    end
  end

  always_ff @(posedge ck_dram) begin
    if (old_valid) begin
      old_value <= old_data;
      atomic_corrected <= old_corrected;
    end
  end

  // LOW HALF AND COMPARE
  logic [63:0] low_sum;
  logic        low_carry;
  logic        compare_match;

  always_ff @(posedge ck_dram) begin
    if (computing) begin
      {low_carry, low_sum} <= {1'b0, old_value[63:0]} + {1'b0, operand[63:0]};
      compare_match <= (old_value[63:0] == operand[63:0]);
    end
  end

  // HIGH HALF AND RESULT
  logic [63:0] high_sum;

  assign high_sum = old_value[127:64] + operand[127:64] + {63'd0, (op == OP_ADD128) && low_carry};

  always_ff @(posedge ck_dram) begin
    if (low_done) begin
      case (op)
        OP_ADD128: atomic_result <= {high_sum, low_sum};
        OP_ADD64X2: atomic_result <= {high_sum, low_sum};
        OP_AND: atomic_result <= old_value & operand;
        OP_OR: atomic_result <= old_value | operand;
        OP_XOR: atomic_result <= old_value ^ operand;
        OP_CAS: atomic_result <= compare_match ? {old_value[127:64], operand[127:64]} : old_value;
        default: atomic_result <= old_value;
      endcase
    end
  end

endmodule
