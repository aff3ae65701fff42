// Request window of one vault: entries, age order and same-line dependencies.
module vault_window
  import kvc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48,
  parameter int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // INSERT FROM INTAKE
  input  logic                             ins_valid,
  input  logic [ENTRY_W-1:0]               ins_entry,
  input  logic [1:0]                       ins_kind,
  input  logic [2:0]                       ins_op,
  input  logic [BANK_W-1:0]                ins_bank,
  input  logic [ROW_W-1:0]                 ins_row,
  input  logic [COL_W-1:0]                 ins_col,
  input  logic [1:0]                       ins_beats,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]                ins_line,    // row, bank and col[5:2] name the line
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WLINE_W-1:0]               ins_wline,

  // RELEASE FROM RESPONSE
  input  logic                             release_valid,
  input  logic [ENTRY_W-1:0]               release_entry,

  // FREE ENTRY TO INTAKE
  output logic                             free_valid,
  output logic [ENTRY_W-1:0]               free_entry,
  output logic [6:0]                       occupancy,
  output logic                             window_empty,

  // BANK STATE
  input  logic [BANKS-1:0]                 bank_open,
  input  logic [BANKS*ROW_W-1:0]           bank_row,

  // ROW COMMAND OF THE LAST CYCLE
  input  logic                             event_act,
  input  logic                             event_close,
  input  logic [BANK_W-1:0]                event_bank,
  input  logic [ROW_W-1:0]                 event_row,

  // ISSUE FROM THE SCHEDULER
  input  logic                             issue_valid,
  input  logic [ENTRY_W-1:0]               issue_entry,
  input  logic [WINDOW_DEPTH-1:0]          issue_onehot,
  input  logic                             issue_forward,
  input  logic                             issue_atomic_read,

  // ENTRIES TO THE SCHEDULER
  output logic [WINDOW_DEPTH-1:0]          entry_pending,
  output logic [WINDOW_DEPTH-1:0]          entry_read_done,
  output logic [WINDOW_DEPTH*2-1:0]        entry_kind,
  output logic [WINDOW_DEPTH*3-1:0]        entry_op,
  output logic [WINDOW_DEPTH*BANK_W-1:0]   entry_bank,
  output logic [WINDOW_DEPTH*ROW_W-1:0]    entry_row,
  output logic [WINDOW_DEPTH*COL_W-1:0]    entry_col,
  output logic [WINDOW_DEPTH*2-1:0]        entry_beats,
  output logic [WINDOW_DEPTH*WLINE_W-1:0]  entry_wline,
  output logic [WINDOW_DEPTH-1:0]          entry_row_hit,
  output logic [WINDOW_DEPTH-1:0]          entry_dep_valid,
  output logic [WINDOW_DEPTH-1:0]          entry_forward,
  output logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] entry_older
);

  localparam int D = WINDOW_DEPTH;
  localparam logic [1:0] KIND_RD = 2'd0;
  localparam logic [1:0] KIND_WR = 2'd1;

  function automatic logic [ENTRY_W-1:0] encode(input logic [D-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < D; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // Lowest set bit, as a tree of pairs so that its depth grows with the log of the width.
  function automatic logic [ENTRY_W:0] lowest(input logic [D-1:0] bits);
    localparam int SPAN = 1 << ENTRY_W;
    logic [SPAN-1:0] found;
    logic [ENTRY_W-1:0] index [SPAN];
    found = '0;
    for (int i = 0; i < SPAN; i++) begin
      found[i] = (i < D) ? bits[i] : 1'b0;
      index[i] = '0;
    end
    for (int level = 0; level < ENTRY_W; level++) begin
      for (int i = 0; i < (SPAN >> (level + 1)); i++) begin
        logic [ENTRY_W-1:0] low_index;
        logic [ENTRY_W-1:0] high_index;
        low_index = index[2*i];
        high_index = index[2*i+1];
        high_index[level] = 1'b1;
        index[i] = found[2*i] ? low_index : high_index;
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // A write at write_col covering write_beats+1 beats holds every beat of the read.
  function automatic logic covers(input logic [1:0] write_col, input logic [1:0] write_beats,
                                  input logic [1:0] read_col, input logic [1:0] read_beats);
    logic [2:0] write_end;
    logic [2:0] read_end;
    write_end = {1'b0, write_col} + {1'b0, write_beats};
    read_end = {1'b0, read_col} + {1'b0, read_beats};
    return (write_col <= read_col) && (read_end <= write_end);
  endfunction

  // ENTRY STORAGE
  logic [D-1:0] valid_q;
  logic [D-1:0] pending_q;
  logic [D-1:0] read_done_q;
  logic [D-1:0] dep_valid_q;
  logic [D-1:0] forward_q;
  logic [D-1:0] row_hit_q;
  logic [1:0] kind_q [D];
  logic [2:0] op_q [D];
  logic [BANK_W-1:0] bank_q [D];
  logic [ROW_W-1:0] row_q [D];
  logic [COL_W-1:0] col_q [D];
  logic [1:0] beats_q [D];
  logic [WLINE_W-1:0] wline_q [D];
  logic [ENTRY_W-1:0] dep_q [D];

  // INPUT REGISTERS
  // Inputs from ck_core get a register of their own, because they have only half a cycle.
  logic in_valid;
  logic [ENTRY_W-1:0] in_entry;
  logic [1:0] in_kind;
  logic [2:0] in_op;
  logic [BANK_W-1:0] in_bank;
  logic [ROW_W-1:0] in_row;
  logic [COL_W-1:0] in_col;
  logic [1:0] in_beats;
  logic [WLINE_W-1:0] in_wline;
  logic released;
  logic [ENTRY_W-1:0] released_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      in_valid <= ins_valid;
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= ins_entry;
    in_kind <= ins_kind;
    in_op <= ins_op;
    in_bank <= ins_bank;
    in_row <= ins_row;
    in_col <= ins_col;
    in_beats <= ins_beats;
    in_wline <= ins_wline;
    released_entry <= release_entry;
  end

  logic [D-1:0] insert_hot;
  logic [D-1:0] release_hot;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      insert_hot[e] = in_valid && (in_entry == ENTRY_W'(e));
      release_hot[e] = released && (released_entry == ENTRY_W'(e));
    end
  end

  // YOUNGEST OLDER ENTRY TO THE LINE
  logic [D-1:0] line_match;
  logic [D-1:0] youngest;
  logic dep_found;
  logic [ENTRY_W-1:0] dep_index;
  logic [1:0] dep_kind;
  logic [1:0] dep_col;
  logic [1:0] dep_beats;
  logic [WLINE_W-1:0] dep_wline;
  logic new_forward;
  logic new_row_hit;

  // Within one vault the line is fixed by row, bank and the column's line bits, so the entry
  // fields serve as the line address.
  always_comb begin
    for (int j = 0; j < D; j++) begin
      line_match[j] = pending_q[j] && (row_q[j] == in_row) && (bank_q[j] == in_bank) &&
                      (col_q[j][COL_W-1:2] == in_col[COL_W-1:2]);
    end
    for (int j = 0; j < D; j++) begin
      logic younger_match;
      younger_match = 1'b0;
      for (int k = 0; k < D; k++) begin
        younger_match = younger_match | (line_match[k] & older[k][j]);
      end
      youngest[j] = line_match[j] & !younger_match;
    end
  end

  always_comb begin
    dep_kind = '0;
    dep_col = '0;
    dep_beats = '0;
    dep_wline = '0;
    for (int j = 0; j < D; j++) begin
      dep_kind = dep_kind | ({2{youngest[j]}} & kind_q[j]);
      dep_col = dep_col | ({2{youngest[j]}} & col_q[j][1:0]);
      dep_beats = dep_beats | ({2{youngest[j]}} & beats_q[j]);
      dep_wline = dep_wline | ({WLINE_W{youngest[j]}} & wline_q[j]);
    end
  end

  assign dep_found = |line_match;
  assign dep_index = encode(youngest);
  assign new_forward = (in_kind == KIND_RD) && dep_found && (dep_kind == KIND_WR) &&
                       covers(dep_col, dep_beats, in_col[1:0], in_beats);
  assign new_row_hit = bank_open[in_bank] && (bank_row[in_bank*ROW_W +: ROW_W] == in_row);

  // DEPENDENCY OF A GONE ENTRY
  // An entry whose dependency leaves by DRAM command is released in the cycle after the pick.
  // When a read leaves by forwarding, entries waiting on it take its own dependency one cycle
  // later, provided that entry is then still pending, and are released otherwise. A dependency
  // that is picked in the same cycle as the hand-over is released in the next one, because the
  // gone register names it then.
  logic gone_valid;
  logic gone_forward;
  logic [ENTRY_W-1:0] gone_entry;
  logic [ENTRY_W-1:0] gone_dep;
  logic gone_dep_valid;
  logic pass_valid;
  logic [ENTRY_W-1:0] pass_from;
  logic [ENTRY_W-1:0] pass_to;
  logic pass_to_valid;
  logic target_live;
  logic [1:0] target_kind;
  logic [1:0] target_col;
  logic [1:0] target_beats;
  logic [WLINE_W-1:0] target_wline;
  logic [D-1:0] dep_clear;
  logic [D-1:0] repoint;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gone_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      gone_valid <= issue_valid && !issue_atomic_read;
      pass_valid <= gone_valid && gone_forward;
    end
  end

  always_comb begin
    gone_dep = '0;
    gone_dep_valid = 1'b0;
    for (int e = 0; e < D; e++) begin
      if (gone_entry == ENTRY_W'(e)) begin
        gone_dep = gone_dep | dep_q[e];
        gone_dep_valid = gone_dep_valid | dep_valid_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    gone_forward <= issue_forward;
    gone_entry <= issue_entry;
    pass_from <= gone_entry;
    pass_to <= gone_dep;
    pass_to_valid <= gone_dep_valid;
  end

  always_comb begin
    target_live = 1'b0;
    target_kind = '0;
    target_col = '0;
    target_beats = '0;
    target_wline = '0;
    for (int e = 0; e < D; e++) begin
      if (pass_to == ENTRY_W'(e)) begin
        target_live = target_live | (pass_to_valid & pending_q[e]);
        target_kind = target_kind | kind_q[e];
        target_col = target_col | col_q[e][1:0];
        target_beats = target_beats | beats_q[e];
        target_wline = target_wline | wline_q[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < D; e++) begin
      logic gone_hit;
      logic pass_hit;
      gone_hit = dep_valid_q[e] && gone_valid && !gone_forward && (dep_q[e] == gone_entry);
      pass_hit = dep_valid_q[e] && pass_valid && (dep_q[e] == pass_from);
      repoint[e] = pass_hit && target_live;
      dep_clear[e] = gone_hit || (pass_hit && !target_live);
    end
  end

  // ROW HIT UPDATE
  logic [D-1:0] row_hit_next;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      row_hit_next[e] = row_hit_q[e];
      if (bank_q[e] == event_bank) begin
        if (event_act) begin
          row_hit_next[e] = (row_q[e] == event_row);
        end
        if (event_close) begin
          row_hit_next[e] = 1'b0;
        end
      end
    end
  end

  // ENTRY UPDATE
  logic [D-1:0] gone_hot;
  logic [D-1:0] atomic_read_hot;

  assign gone_hot = issue_valid && !issue_atomic_read ? issue_onehot : '0;
  assign atomic_read_hot = issue_valid && issue_atomic_read ? issue_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      pending_q <= '0;
      read_done_q <= '0;
      dep_valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~release_hot) | insert_hot;
      for (int e = 0; e < D; e++) begin
        if (insert_hot[e]) begin
          pending_q[e] <= 1'b1;
          read_done_q[e] <= 1'b0;
          dep_valid_q[e] <= dep_found;
        end else begin
          pending_q[e] <= pending_q[e] & !gone_hot[e];
          read_done_q[e] <= (read_done_q[e] | atomic_read_hot[e]) & !gone_hot[e];
          dep_valid_q[e] <= dep_valid_q[e] & !dep_clear[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < D; e++) begin
      if (insert_hot[e]) begin
        kind_q[e] <= in_kind;
        op_q[e] <= in_op;
        bank_q[e] <= in_bank;
        row_q[e] <= in_row;
        col_q[e] <= in_col;
        beats_q[e] <= in_beats;
        dep_q[e] <= dep_index;
        forward_q[e] <= new_forward;
        row_hit_q[e] <= new_row_hit;
        wline_q[e] <= (in_kind == KIND_RD) ? dep_wline : in_wline;
      end else begin
        row_hit_q[e] <= row_hit_next[e];
        if (repoint[e]) begin
          dep_q[e] <= pass_to;
          forward_q[e] <= (kind_q[e] == KIND_RD) && (target_kind == KIND_WR) &&
                          covers(target_col, target_beats, col_q[e][1:0], beats_q[e]);
          if (kind_q[e] == KIND_RD) begin
            wline_q[e] <= target_wline;
          end
        end
      end
    end
  end

  // AGE ORDER
  // Only one triangle is stored. A new entry is younger than every other one.
  logic [D-1:0][D-1:0] first_older;              // [i][j], i < j: i arrived before j
  logic [D-1:0] older [D];                      // [e][j]: j arrived before e

  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      for (int j = i + 1; j < D; j++) begin
        if (insert_hot[j]) begin
          first_older[i][j] <= 1'b1;
        end else if (insert_hot[i]) begin
          first_older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < D; e++) begin
      for (int j = 0; j < D; j++) begin
        if (j < e) begin
          older[e][j] = first_older[j][e];
        end else if (j > e) begin
          older[e][j] = !first_older[e][j];
        end else begin
          older[e][j] = 1'b0;
        end
      end
    end
  end

  // FREE ENTRY AND OCCUPANCY
  // The entry on offer is left out of the next offer, so intake can take one entry per cycle
  // without a reply from the window.
  logic [D-1:0] offer_set;
  logic [ENTRY_W:0] offer_first;
  logic [ENTRY_W-1:0] free_entry_q;
  logic free_valid_q;
  logic [6:0] occupancy_q;
  logic [6:0] occupancy_next;
  logic empty_q;

  always_comb begin
    offer_set = ~valid_q & ~insert_hot;
    if (free_valid_q) begin
      offer_set[free_entry_q] = 1'b0;
    end
    offer_first = lowest(offer_set);
  end

  assign occupancy_next = occupancy_q + 7'(in_valid) - 7'(released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_entry_q <= '0;
      occupancy_q <= '0;
      empty_q <= 1'b1;
    end else begin
      free_valid_q <= offer_first[ENTRY_W];
      free_entry_q <= offer_first[ENTRY_W-1:0];
      occupancy_q <= occupancy_next;
      empty_q <= (occupancy_next == '0);
    end
  end

  assign free_valid = free_valid_q;
  assign free_entry = free_entry_q;
  assign occupancy = occupancy_q;
  assign window_empty = empty_q;

  // OUTPUTS
  assign entry_pending = pending_q;
  assign entry_read_done = read_done_q;
  assign entry_forward = forward_q;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      entry_kind[e*2 +: 2] = kind_q[e];
      entry_op[e*3 +: 3] = op_q[e];
      entry_bank[e*BANK_W +: BANK_W] = bank_q[e];
      entry_row[e*ROW_W +: ROW_W] = row_q[e];
      entry_col[e*COL_W +: COL_W] = col_q[e];
      entry_beats[e*2 +: 2] = beats_q[e];
      entry_wline[e*WLINE_W +: WLINE_W] = wline_q[e];
      entry_row_hit[e] = row_hit_next[e];
      entry_dep_valid[e] = dep_valid_q[e] & !dep_clear[e];
      entry_older[e*D +: D] = older[e];
    end
  end

endmodule
