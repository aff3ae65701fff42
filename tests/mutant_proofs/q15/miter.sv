module egress_miter (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        rsp_valid,
  input  logic [3:0][127:0] rsp_data,
  input  logic              fifo_run,
  input  logic [3:0]        fifo_space
);
  logic [1:0]        port_valid;
  logic [1:0][10:0]  port_pos;
  logic [1:0][127:0] port_data;
  logic [10:0]       write_limit;
  logic [10:0]       release_ref, release_mut;
  logic              valid_ref, valid_mut;
  logic [256:0]      data_ref, data_mut;

  // UNITS
  // One arbiter serves both buffers, which holds while their release pointers are equal.
  kvc_egress_arbiter u_arbiter (
    .clk, .reset, .rsp_valid, .rsp_data, .rsp_ready(), .port_valid, .port_pos, .port_data,
    .write_limit, .release_ptr(release_ref), .rsp_done(), .egress_empty());

  egress_ref u_ref (
    .clk, .reset, .port_valid, .port_pos, .port_data, .write_limit, .release_ptr(release_ref),
    .fifo_run, .fifo_space, .fifo_valid(valid_ref), .fifo_data(data_ref));

  egress_mut u_mut (
    .clk, .reset, .port_valid, .port_pos, .port_data, .write_limit, .release_ptr(release_mut),
    .fifo_run, .fifo_space, .fifo_valid(valid_mut), .fifo_data(data_mut));

  // CYCLES SINCE THE RESET
  logic [3:0] since_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_reset <= '0;
    end else if (since_reset != 4'd15) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  // BUFFER OUTPUTS
  // The macros are cut out and their read data is free, so only the FLIT count of each FIFO word
  // is compared here. The macro pins are compared below.
  always_comb begin
    release_equal: assert (release_ref == release_mut);
    valid_equal: assert (valid_ref == valid_mut);
    count_equal: assert (data_ref[256] == data_mut[256]);
  end

  // MACRO PINS
  `define PINS(copy, bank) \
    {copy.g_bank[bank].u_bank.u_sram.ce, copy.g_bank[bank].u_bank.u_sram.we, \
     copy.g_bank[bank].u_bank.u_sram.addr, copy.g_bank[bank].u_bank.u_sram.wdata}

  logic read_ref, read_mut, write_ref;
  logic [7:0] addr_ref, addr_mut;

  assign read_ref = u_ref.g_bank[1].u_bank.u_sram.ce && !u_ref.g_bank[1].u_bank.u_sram.we;
  assign read_mut = u_mut.g_bank[1].u_bank.u_sram.ce && !u_mut.g_bank[1].u_bank.u_sram.we;
  assign write_ref = u_ref.g_bank[1].u_bank.u_sram.ce && u_ref.g_bank[1].u_bank.u_sram.we;
  assign addr_ref = u_ref.g_bank[1].u_bank.u_sram.addr;
  assign addr_mut = u_mut.g_bank[1].u_bank.u_sram.addr;

  always_comb begin
    bank0_pins: assert (`PINS(u_ref, 0) == `PINS(u_mut, 0));
    bank2_pins: assert (`PINS(u_ref, 2) == `PINS(u_mut, 2));
    bank3_pins: assert (`PINS(u_ref, 3) == `PINS(u_mut, 3));
    bank1_reads: assert ((read_ref == read_mut) && (!read_ref || (addr_ref == addr_mut)));
    // Bank 1 of the mutant writes its four old entries while the design's bank 1 writes nothing.
    if (since_reset >= 4'd7) begin
      bank1_settled: assert (`PINS(u_ref, 1) == `PINS(u_mut, 1));
    end else begin
      bank1_no_write_yet: assert (!write_ref);
    end
  end

`ifndef NO_LEMMAS
  // LEMMAS
  // Bank 1 of the mutant pops its four old entries in the write slots of the first seven cycles
  // after a reset, and from then on counts four above the design. The first FLIT for bank 1
  // reaches its queue seven cycles after a reset at the earliest.
  `define BANK1(copy, name) copy.g_bank[1].u_bank.name
  `define SAME(bank, name) (u_ref.g_bank[bank].u_bank.name == u_mut.g_bank[bank].u_bank.name)
  `define SAME_BANK(bank) \
    (`SAME(bank, head) && `SAME(bank, tail) && `SAME(bank, count) && `SAME(bank, read_q) && \
     `SAME(bank, read_addr_q) && `SAME(bank, entry_addr) && `SAME(bank, entry_data))

  always_comb begin
    bank0_state: assert (`SAME_BANK(0));
    bank2_state: assert (`SAME_BANK(2));
    bank3_state: assert (`SAME_BANK(3));
    tail_equal: assert (`BANK1(u_ref, tail) == `BANK1(u_mut, tail));
    entries_equal: assert ((`BANK1(u_ref, entry_addr) == `BANK1(u_mut, entry_addr)) &&
                           (`BANK1(u_ref, entry_data) == `BANK1(u_mut, entry_data)));
    if (since_reset >= 4'd7) begin
      head_settled: assert (`BANK1(u_ref, head) == `BANK1(u_mut, head));
      count_settled: assert (`BANK1(u_mut, count) == `BANK1(u_ref, count) + 3'd4);
    end else begin
      empty_at_start: assert ((`BANK1(u_ref, count) == '0) && (`BANK1(u_ref, head) == '0) &&
                              (`BANK1(u_ref, tail) == '0));
      old_entries_out: assert ((`BANK1(u_mut, count) == 3'(4'd8 - 4'((since_reset + 4'd1) >> 1))) &&
                               (`BANK1(u_mut, head) == 2'((since_reset + 4'd1) >> 1)));
      slot_phase: assert (u_ref.slot_parity == since_reset[0]);
    end
    reader_equal: assert ((u_ref.read_ptr == u_mut.read_ptr) && (u_ref.ready_count == u_mut.ready_count) &&
                          (u_ref.in_flight == u_mut.in_flight) && (u_ref.slot_parity == u_mut.slot_parity) &&
                          (u_ref.limit_delay == u_mut.limit_delay) && (u_ref.issue_count == u_mut.issue_count) &&
                          (u_ref.issue_bank == u_mut.issue_bank) && (u_ref.captured == u_mut.captured) &&
                          (`BANK1(u_ref, read_q) == `BANK1(u_mut, read_q)) &&
                          (`BANK1(u_ref, read_addr_q) == `BANK1(u_mut, read_addr_q)));

    if (since_reset <= 4'd1) begin
      queues_empty: assert ((u_arbiter.g_queue[0].u_queue.count == '0) && (u_arbiter.g_queue[1].u_queue.count == '0) &&
                            (u_arbiter.g_queue[2].u_queue.count == '0) && (u_arbiter.g_queue[3].u_queue.count == '0));
    end
    if (since_reset <= 4'd2) begin
      no_pick: assert (!u_arbiter.pick_valid);
    end
    if (since_reset <= 4'd3) begin
      no_port: assert ((u_arbiter.active == '0) && (u_arbiter.alloc_ptr == '0));
    end
    if (since_reset <= 4'd4) begin
      no_stage: assert ((u_arbiter.stage_valid == '0) &&
                        (!u_arbiter.active[0] || (u_arbiter.position[0] == '0)) &&
                        (!u_arbiter.active[1] || (u_arbiter.position[1] == '0)));
    end
    if (since_reset == 4'd5) begin
      first_place: assert ((!u_arbiter.stage_valid[0] || (u_arbiter.port_pos[0][1:0] == 2'd0)) &&
                           (!u_arbiter.stage_valid[1] || (u_arbiter.port_pos[1][1:0] == 2'd0)));
    end
    if (since_reset == '0) begin
      arbiter_cleared: assert ((u_arbiter.pick_valid == 1'b0) && (u_arbiter.active == '0) &&
                               (u_arbiter.stage_valid == '0) && (u_arbiter.room == 1'b0) &&
                               (u_arbiter.g_queue[0].u_queue.count == '0) &&
                               (u_arbiter.g_queue[1].u_queue.count == '0) &&
                               (u_arbiter.g_queue[2].u_queue.count == '0) &&
                               (u_arbiter.g_queue[3].u_queue.count == '0) &&
                               (u_arbiter.g_queue[0].u_queue.room_one == 1'b0) &&
                               (u_arbiter.g_queue[1].u_queue.room_one == 1'b0) &&
                               (u_arbiter.g_queue[2].u_queue.room_one == 1'b0) &&
                               (u_arbiter.g_queue[3].u_queue.room_one == 1'b0));
    end
  end
`endif
endmodule
