// Cycle-level reference model of issue_queue, the testbench's scoreboard.
package iq_model_pkg;

  localparam int QUEUES = 4;
  localparam int BANKS = 4;
  localparam int BUSES = 6;
  localparam int HISTORY = 4096;
  localparam int REGISTERS = 5 + QUEUES * 6;

  localparam bit [1:0] KIND_MUL = 2'd1;
  localparam bit [1:0] KIND_BRANCH = 2'd2;

  localparam bit [1:0] BANK_OPEN = 2'd0;
  localparam bit [1:0] BANK_CLOSING = 2'd1;
  localparam bit [1:0] BANK_DARK = 2'd2;

  // Counter order within a queue's register block, after STATUS
  localparam int ISSUED = 0;
  localparam int STALLS = 1;
  localparam int DOWNSIZES = 2;
  localparam int UPSIZES = 3;
  localparam int ABANDONS = 4;

  typedef struct packed {
    bit         rst_n;
    bit [3:0]   disp_valid;
    bit [7:0]   disp_kind;
    bit [3:0]   disp_src0_valid;
    bit [27:0]  disp_src0_tag;
    bit [3:0]   disp_src0_ready;
    bit [3:0]   disp_src1_valid;
    bit [27:0]  disp_src1_tag;
    bit [3:0]   disp_src1_ready;
    bit [3:0]   disp_dst_valid;
    bit [27:0]  disp_dst_tag;
    bit [79:0]  disp_opcode;
    bit [255:0] disp_imm;
    bit [31:0]  disp_rob;
    bit [1:0]   ld_valid;
    bit [13:0]  ld_tag;
    bit         flush;
    bit [2:0]   ctr_commit;
    bit [2:0]   ctr_fetch;
  } iq_inputs_t;

  typedef struct packed {
    bit        resize_en;
    bit [2:0]  force_banks;
    bit [3:0]  period;
    bit [5:0]  down;
    bit [15:0] up;
    bit [7:0]  ratio;
  } iq_control_t;

  localparam iq_control_t CONTROL_RESET = '{
    resize_en: 1'b0, force_banks: 3'd0, period: 4'd4, down: 6'd4, up: 16'd64, ratio: 8'd192
  };

  class iq_op;
    int unsigned seq = 0;
    bit [1:0]    kind = '0;
    bit [1:0]    src_valid = '0;
    bit [1:0]    src_ready = '0;
    bit [6:0]    src_tag [2] = '{default: 0};
    bit          dst_valid = 1'b0;
    bit [6:0]    dst_tag = '0;
    bit [19:0]   opcode = '0;
    bit [63:0]   imm = '0;
    bit [7:0]    rob = '0;
    int          queue = 0;
    int          bank = 0;
    bit          granted = 1'b0;
    longint      grant_cycle = 0;

    function bit multiply();
      return kind == KIND_MUL;
    endfunction

    function bit branch();
      return kind == KIND_BRANCH;
    endfunction

    function bit ready();
      return (src_ready[0] || !src_valid[0]) && (src_ready[1] || !src_valid[1]);
    endfunction

    function void wake(bit [BUSES-1:0] valid, bit [BUSES-1:0][6:0] tag);
      for (int k = 0; k < BUSES; k++) begin
        if (valid[k]) begin
          if (src_tag[0] == tag[k]) src_ready[0] = 1'b1;
          if (src_tag[1] == tag[k]) src_ready[1] = 1'b1;
        end
      end
    endfunction
  endclass

  class iq_bundle;
    iq_op lane [4];
  endclass

  // Outcome of the resize controllers for one cycle
  typedef struct {
    bit period_end;
    bit ratio_high;
    int close_bank [QUEUES];
    int open_bank [QUEUES];
    bit abandon [QUEUES];
    bit dark [QUEUES];
    int stall_count [QUEUES];
  } iq_resize_t;

  class iq_model;
    int entries_per_bank;
    int release_cycles = 2;

    // error reporting
    int    errors = 0;
    string first_error = "";

    // reset and time
    bit     started = 1'b0;
    bit     in_reset = 1'b0;
    int     release_left = 0;
    longint abs_cycle = 0;
    longint timer = 0;

    // outputs predicted for the current cycle
    bit                         exp_disp_ready = 1'b0;
    bit [BUSES-1:0]             exp_wake_valid = '0;
    bit [BUSES-1:0][6:0]        exp_wake_tag = '0;
    bit [BUSES-1:0]             wake_known = '0;
    bit [QUEUES-1:0]            exp_iss_valid = '0;
    iq_op                       exp_iss_op [QUEUES];
    bit [QUEUES-1:0]            iss_known = '0;
    bit                         last_transfer = 1'b0;

    // dispatch buffer and queues
    iq_bundle    buffer[$];
    iq_op        entries [QUEUES][$];
    bit [1:0]    bank_state [QUEUES][BANKS];
    int          age_order [QUEUES][$];
    int          alloc_bank [QUEUES] = '{default: 0};
    int unsigned next_seq = 0;

    // grants of the last two cycles, on their way to the issue ports
    iq_op grant_pipe [QUEUES][2];

    // broadcast state
    bit [1:0]            mul_due_valid = '0;
    bit [1:0][6:0]       mul_due_tag = '0;
    bit [1:0]            load_valid = '0;
    bit [1:0][6:0]       load_tag = '0;
    bit [BUSES-1:0]      history_valid = '0;
    bit [BUSES-1:0][6:0] history_tag = '0;

    // resize controllers
    int        closing_bank [QUEUES] = '{default: -1};
    longint    close_start [QUEUES] = '{default: 0};
    longint    sample_count = 0;
    longint    occupancy_sum [QUEUES] = '{default: 0};
    longint    commit_sum = 0;
    longint    fetch_sum = 0;
    bit [2:0]  commit_delayed = '0;
    bit [2:0]  fetch_delayed = '0;
    longint    stall_count [QUEUES] = '{default: 0};

    // registers and counters, each counter as the range of values it can hold
    iq_control_t control = CONTROL_RESET;
    bit [31:0]   counter [QUEUES][5];
    bit [31:0]   counter_low [QUEUES][5];

    // write with an open landing cycle, between its handshake and its response
    bit        pending_write = 1'b0;
    bit [11:0] pending_addr = '0;
    bit [31:0] pending_data = '0;
    bit [3:0]  pending_strb = '0;
    bit        write_ready_to_apply = 1'b0;

    // A counter_clear lands in an open cycle, so the counters it clears keep two
    // counts: every increment since the write was taken, and only those from the
    // cycle in which the clear must already have landed.
    bit        clear_pending = 1'b0;
    longint    clear_deadline = -1;
    bit [31:0] clear_high [QUEUES][5];
    bit [31:0] clear_low [QUEUES][5];

    // register values at the start of each recent cycle, and the low end of each range
    bit [31:0] register_history [HISTORY][REGISTERS];
    bit [31:0] low_history [HISTORY][REGISTERS];

    // statistics for the bench
    longint issued_total = 0;
    longint stall_flush_overlaps = 0;

    function new(int entries_per_bank = 8);
      this.entries_per_bank = entries_per_bank;
      foreach (register_history[c, r]) register_history[c][r] = 32'd0;
      foreach (low_history[c, r]) low_history[c][r] = 32'd0;
      reset_state();
      started = 1'b0;
      abs_cycle = 0;
    endfunction

    function void error(string message);
      errors++;
      if (errors == 1) first_error = message;
      $error("BENCH FAIL model cycle %0d: %s", abs_cycle, message);
    endfunction

    // Reset

    function void reset_state();
      buffer.delete();
      for (int q = 0; q < QUEUES; q++) begin
        entries[q].delete();
        age_order[q].delete();
        for (int b = 0; b < BANKS; b++) begin
          bank_state[q][b] = BANK_OPEN;
          age_order[q].push_back(b);
        end
        alloc_bank[q] = 0;
        grant_pipe[q][0] = null;
        grant_pipe[q][1] = null;
        exp_iss_op[q] = null;
        closing_bank[q] = -1;
        close_start[q] = 0;
        occupancy_sum[q] = 0;
        stall_count[q] = 0;
        for (int c = 0; c < 5; c++) begin
          counter[q][c] = 0;
          counter_low[q][c] = 0;
        end
      end
      mul_due_valid = '0;
      mul_due_tag = '0;
      load_valid = '0;
      load_tag = '0;
      history_valid = '0;
      history_tag = '0;
      exp_disp_ready = 1'b0;
      exp_wake_valid = '0;
      wake_known = '0;
      exp_iss_valid = '0;
      iss_known = '0;
      last_transfer = 1'b0;
      sample_count = 0;
      commit_sum = 0;
      fetch_sum = 0;
      commit_delayed = '0;
      fetch_delayed = '0;
      control = CONTROL_RESET;
      pending_write = 1'b0;
      write_ready_to_apply = 1'b0;
      clear_pending = 1'b0;
      timer = 0;
    endfunction

    // Queue functions

    function bit accepts(int q, bit [1:0] kind);
      if (kind == KIND_MUL) return q == 2;
      if (kind == KIND_BRANCH) return q == 3;
      return 1'b1;
    endfunction

    function void count_banks(int q, output int count [BANKS]);
      for (int b = 0; b < BANKS; b++) count[b] = 0;
      foreach (entries[q][i]) count[entries[q][i].bank]++;
    endfunction

    function int empty_open_bank(int q, int count [BANKS]);
      for (int b = 0; b < BANKS; b++)
        if (bank_state[q][b] == BANK_OPEN && count[b] == 0) return b;
      return -1;
    endfunction

    function bit has_room(int q, int count [BANKS]);
      if (count[alloc_bank[q]] < entries_per_bank) return 1'b1;
      return empty_open_bank(q, count) >= 0;
    endfunction

    function void make_youngest(int q, int bank);
      int order[$];
      foreach (age_order[q][i]) if (age_order[q][i] != bank) order.push_back(age_order[q][i]);
      order.push_back(bank);
      age_order[q] = order;
    endfunction

    function int target_queue(bit [1:0] kind, bit room [QUEUES], bit taken [QUEUES]);
      int order [4];
      int choices;
      if (kind == KIND_MUL) begin
        order[0] = 2;
        choices = 1;
      end else if (kind == KIND_BRANCH) begin
        order[0] = 3;
        choices = 1;
      end else begin
        order = '{0, 1, 3, 2};
        choices = 4;
      end
      for (int i = 0; i < choices; i++)
        if (room[order[i]] && !taken[order[i]]) return order[i];
      return -1;
    endfunction

    function void place(int q, iq_op op, int count [BANKS]);
      int bank = alloc_bank[q];
      if (count[bank] >= entries_per_bank) begin
        bank = empty_open_bank(q, count);
        if (bank < 0) error($sformatf("queue %0d placed an op without room", q));
        alloc_bank[q] = bank;
        make_youngest(q, bank);
      end
      op.queue = q;
      op.bank = bank;
      op.granted = 1'b0;
      entries[q].push_back(op);
    endfunction

    // Oldest requesting op of the oldest bank with a request
    function iq_op select(int q);
      iq_op pick;
      iq_op oldest;
      foreach (age_order[q][i]) begin
        int bank = age_order[q][i];
        foreach (entries[q][e]) begin
          iq_op op = entries[q][e];
          if (op.bank == bank && !op.granted && op.ready()) begin
            if (pick == null) pick = op;
            else if (op.seq < pick.seq) pick = op;
          end
        end
        if (pick != null) break;
      end
      foreach (entries[q][e]) begin
        iq_op op = entries[q][e];
        if (!op.granted && op.ready()) begin
          if (oldest == null) oldest = op;
          else if (op.seq < oldest.seq) oldest = op;
        end
      end
      if (pick != oldest)
        error($sformatf("queue %0d: bank age order does not give the oldest ready op", q));
      return pick;
    endfunction

    // Registers

    function bit [31:0] control_word(iq_control_t c, bit [11:0] addr);
      case (addr)
        12'h000: return {28'd0, c.force_banks, c.resize_en};
        12'h004: return {28'd0, c.period};
        12'h008: return {26'd0, c.down};
        12'h00C: return {16'd0, c.up};
        12'h010: return {24'd0, c.ratio};
        default: return 32'd0;
      endcase
    endfunction

    function iq_control_t apply_write(iq_control_t c, bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] mask;
      bit [31:0] word;
      for (int i = 0; i < 4; i++) mask[8*i +: 8] = {8{strb[i]}};
      word = (control_word(c, addr) & ~mask) | (data & mask);
      case (addr)
        12'h000: begin
          c.resize_en = word[0];
          c.force_banks = word[3:1];
        end
        12'h004: c.period = word[3:0];
        12'h008: c.down = word[5:0];
        12'h00C: c.up = word[15:0];
        12'h010: c.ratio = word[7:0];
        default: ;
      endcase
      return c;
    endfunction

    function bit clears_counters(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      return addr == 12'h000 && strb[1] && data[8];
    endfunction

    function bit [31:0] status(int q);
      bit [31:0] value = '0;
      for (int b = 0; b < BANKS; b++) value[b] = bank_state[q][b] != BANK_DARK;
      if (closing_bank[q] >= 0) begin
        value[4] = 1'b1;
        value[6:5] = closing_bank[q][1:0];
      end
      value[9:8] = alloc_bank[q][1:0];
      return value;
    endfunction

    // Index of an address in the register history, or -1 for an address without a register
    function int register_index(bit [11:0] addr);
      if (addr[1:0] != 2'b00) return -1;
      if (addr <= 12'h010) return addr[4:2];
      if (addr >= 12'h100 && addr < 12'h180 && addr[4:0] <= 5'h14)
        return 5 + 6 * addr[6:5] + addr[4:2];
      return -1;
    endfunction

    function bit [31:0] read_now(bit [11:0] addr);
      int index = register_index(addr);
      int q;
      int offset;
      if (index < 0) return 32'd0;
      if (index < 5) return control_word(control, addr);
      q = (index - 5) / 6;
      offset = (index - 5) % 6;
      if (offset == 0) return status(q);
      return counter[q][offset - 1];
    endfunction

    function void record_registers();
      int slot = int'(abs_cycle % HISTORY);
      for (int i = 0; i < 5; i++) register_history[slot][i] = control_word(control, 12'(4 * i));
      for (int q = 0; q < QUEUES; q++) begin
        register_history[slot][5 + 6 * q] = status(q);
        for (int c = 0; c < 5; c++) register_history[slot][6 + 6 * q + c] = counter[q][c];
      end
      low_history[slot] = register_history[slot];
      for (int q = 0; q < QUEUES; q++)
        for (int c = 0; c < 5; c++) low_history[slot][6 + 6 * q + c] = counter_low[q][c];
    endfunction

    function bit counter_index(int index);
      return index >= 5 && (index - 5) % 6 != 0;
    endfunction

    // A read is correct when the value was held in one cycle of [first, last], and a
    // counter value anywhere in its range of that cycle is held. STATUS[6:5] is not
    // compared while no bank is closing.
    function bit read_matches(bit [11:0] addr, bit [31:0] value, longint first, longint last,
                              output bit [31:0] example, output bit [31:0] example_low);
      int index = register_index(addr);
      bit [31:0] mask = 32'hFFFF_FFFF;
      example = 32'd0;
      example_low = 32'd0;
      if (index < 0) return value == 32'd0;
      if (first < abs_cycle - HISTORY + 1) first = abs_cycle - HISTORY + 1;
      if (last > abs_cycle) last = abs_cycle;
      if (first < 0) first = 0;
      for (longint c = first; c <= last; c++) begin
        bit [31:0] held = register_history[int'(c % HISTORY)][index];
        bit [31:0] low = low_history[int'(c % HISTORY)][index];
        mask = 32'hFFFF_FFFF;
        if (index >= 5 && (index - 5) % 6 == 0 && !held[4]) mask[6:5] = 2'b00;
        example = held;
        example_low = low;
        if (counter_index(index)) begin
          if (value >= low && value <= held) return 1'b1;
        end else if ((held & mask) == (value & mask)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A counter that was read while it stood still takes the value read
    function void settle_counter(bit [11:0] addr, bit [31:0] value, longint first);
      int index = register_index(addr);
      int q;
      int c;
      if (index < 0 || !counter_index(index)) return;
      q = (index - 5) / 6;
      c = (index - 5) % 6 - 1;
      if (counter_low[q][c] == counter[q][c] || first < abs_cycle - HISTORY + 1) return;
      for (longint k = first; k < abs_cycle; k++)
        if (register_history[int'(k % HISTORY)][index] != counter[q][c] ||
            low_history[int'(k % HISTORY)][index] != counter_low[q][c]) return;
      counter[q][c] = value;
      counter_low[q][c] = value;
    endfunction

    // The bench reports a write when its address and data are taken, and again when
    // its response arrives. In between, any cycle may be the landing cycle.
    function void write_started(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      pending_write = 1'b1;
      pending_addr = addr;
      pending_data = data;
      pending_strb = strb;
      write_ready_to_apply = 1'b0;
      clear_pending = clears_counters(addr, data, strb);
      clear_deadline = -1;
      for (int q = 0; q < QUEUES; q++)
        for (int c = 0; c < 5; c++) begin
          clear_high[q][c] = 0;
          clear_low[q][c] = 0;
        end
    endfunction

    // The write response was up at the rising edge that ended the previous cycle, so a
    // clear landed two cycles ago at the latest. A counter may take an op in the cycle
    // before the op leaves, so only the ops that leave from this cycle on must count.
    function void response_seen();
      if (clear_pending && clear_deadline < 0) clear_deadline = abs_cycle;
    endfunction

    // Without a sighting at a clk edge, the answer itself bounds the landing cycle
    function void write_answered();
      if (pending_write) write_ready_to_apply = 1'b1;
      if (clear_pending && clear_deadline < 0) clear_deadline = abs_cycle + 1;
    endfunction

    function void write_abandoned();
      pending_write = 1'b0;
      write_ready_to_apply = 1'b0;
      clear_pending = 1'b0;
    endfunction

    // A reset test settles an uncertain register from its read-back value
    function void set_register(bit [11:0] addr, bit [31:0] value);
      control = apply_write(control, addr, value, 4'hF);
    endfunction

    function void bump(int q, int which);
      if (counter[q][which] != 32'hFFFF_FFFF) counter[q][which]++;
      if (counter_low[q][which] != 32'hFFFF_FFFF) counter_low[q][which]++;
      if (clear_pending) begin
        clear_high[q][which]++;
        if (clear_deadline >= 0 && abs_cycle >= clear_deadline) clear_low[q][which]++;
      end
    endfunction

    // Resize controllers, evaluated from the state at the start of the cycle

    function int close_choice(int q, int allocation, int order[$]);
      foreach (order[i]) begin
        int bank = order[i];
        if (bank_state[q][bank] == BANK_OPEN && bank != allocation) return bank;
      end
      return -1;
    endfunction

    function int lowest_dark(int q);
      for (int b = 0; b < BANKS; b++) if (bank_state[q][b] == BANK_DARK) return b;
      return -1;
    endfunction

    function iq_resize_t resize_eval(iq_control_t c, int occupancy [QUEUES],
                                     int count [QUEUES][BANKS], bit stall [QUEUES],
                                     int allocation [QUEUES], int order [QUEUES][$]);
      iq_resize_t r;
      int        p = c.period > 10 ? 10 : int'(c.period);
      int        forced = c.force_banks > 4 ? 4 : int'(c.force_banks);
      bit        sample = (timer % 64) == 63;
      longint    samples = sample_count + sample;
      longint    commit = commit_sum + commit_delayed;
      longint    fetch = fetch_sum + fetch_delayed;

      r.period_end = sample && samples >= (longint'(1) << p);
      r.ratio_high = fetch != 0 && commit * 256 >= longint'(c.ratio) * fetch;
      for (int q = 0; q < QUEUES; q++) begin
        int     closing = closing_bank[q];
        int     open_count = 0;
        longint stalls = stall_count[q] + stall[q];
        bit     passed;

        r.close_bank[q] = -1;
        r.open_bank[q] = -1;
        r.abandon[q] = 1'b0;
        r.dark[q] = 1'b0;
        for (int b = 0; b < BANKS; b++) if (bank_state[q][b] == BANK_OPEN) open_count++;

        // a close under way
        if (closing >= 0) begin
          if (count[q][closing] == 0) r.dark[q] = 1'b1;
          else if (timer == close_start[q] + 4096) r.abandon[q] = 1'b1;
        end

        // full-queue stalls
        passed = stalls > c.up;
        if (passed) stalls = 0;
        if (r.period_end) stalls = 0;
        r.stall_count[q] = int'(stalls);
        if (passed && c.resize_en && forced == 0) begin
          if (closing >= 0) begin
            if (r.dark[q]) error($sformatf("queue %0d: upsize in the cycle its closing bank empties", q));
            else r.abandon[q] = 1'b1;
          end else begin
            r.open_bank[q] = lowest_dark(q);
          end
        end

        // period decision
        if (r.period_end && c.resize_en) begin
          longint average = (occupancy_sum[q] + occupancy[q]) >> p;
          bit     close = 1'b0;
          if (forced == 0) begin
            close = average < c.down && open_count > 1 && closing < 0 && !r.ratio_high;
          end else begin
            close = open_count > forced && closing < 0;
            if (!close && open_count < forced) begin
              if (r.open_bank[q] >= 0) error($sformatf("queue %0d: forced open and upsize in one cycle", q));
              r.open_bank[q] = lowest_dark(q);
            end
          end
          if (close) begin
            r.close_bank[q] = close_choice(q, allocation[q], order[q]);
            if (r.open_bank[q] >= 0)
              error($sformatf("queue %0d: upsize and close decision in one cycle", q));
          end
        end
      end
      return r;
    endfunction

    function bit resize_differs(iq_resize_t a, iq_resize_t b);
      if (a.period_end != b.period_end) return 1'b1;
      for (int q = 0; q < QUEUES; q++) begin
        if (a.close_bank[q] != b.close_bank[q] || a.open_bank[q] != b.open_bank[q]) return 1'b1;
        if (a.abandon[q] != b.abandon[q] || a.dark[q] != b.dark[q]) return 1'b1;
        if (a.stall_count[q] != b.stall_count[q]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // One rising edge of clk, with the inputs of the cycle that ends there. Every
    // rule is evaluated from the state at the start of the cycle, and exp_ then
    // holds the outputs of the next cycle.
    function void step(iq_inputs_t in);
      record_registers();
      if (!in.rst_n) begin
        reset_state();
        started = 1'b1;
        in_reset = 1'b1;
        release_left = release_cycles;
      end else if (!started) begin
        // nothing is known before the first reset
      end else if (release_left > 0) begin
        release_left--;
        if (release_left == 0) begin
          in_reset = 1'b0;
          exp_disp_ready = 1'b1;
          timer = 0;
        end
      end else begin
        // without synchronizers (test mode) the cycle in which rst_n rises is the first
        if (in_reset) begin
          in_reset = 1'b0;
          exp_disp_ready = 1'b1;
          timer = 0;
        end
        core_cycle(in);
      end
      abs_cycle++;
    endfunction

    function void core_cycle(iq_inputs_t in);
      int                  count [QUEUES][BANKS];
      int                  occupancy [QUEUES];
      int                  allocation [QUEUES];
      bit                  room [QUEUES];
      bit                  taken [QUEUES];
      bit                  stall [QUEUES];
      iq_op                grant [QUEUES];
      bit [BUSES-1:0]      bus_valid;
      bit [BUSES-1:0][6:0] bus_tag;
      bit [BUSES-1:0]      reported;
      iq_resize_t          actions;
      iq_control_t         landed;
      int                  order [QUEUES][$];
      longint              now = abs_cycle;

      // state at the start of the cycle
      for (int q = 0; q < QUEUES; q++) begin
        int bank_count [BANKS];
        count_banks(q, bank_count);
        for (int b = 0; b < BANKS; b++) count[q][b] = bank_count[b];
        occupancy[q] = entries[q].size();
        room[q] = has_room(q, bank_count);
        allocation[q] = alloc_bank[q];
        order[q] = age_order[q];
        taken[q] = 1'b0;
        stall[q] = 1'b0;
      end

      // ops that leave the issue ports in this cycle
      for (int q = 0; q < QUEUES; q++)
        if (exp_iss_valid[q]) begin
          bump(q, ISSUED);
          issued_total++;
        end

      // select, with the bus 2 booking of queue 2
      for (int q = 0; q < QUEUES; q++) begin
        grant[q] = select(q);
        if (q == 2 && grant[q] != null && mul_due_valid[0]) begin
          if (!grant[q].multiply() && grant[q].dst_valid) grant[q] = null;
        end
        if (grant[q] != null) begin
          grant[q].granted = 1'b1;
          grant[q].grant_cycle = now;
        end
      end

      // broadcasts of this cycle
      bus_valid = '0;
      bus_tag = '0;
      for (int q = 0; q < QUEUES; q++)
        if (grant[q] != null) begin
          if (!grant[q].multiply() && grant[q].dst_valid) begin
            bus_valid[q] = 1'b1;
            bus_tag[q] = grant[q].dst_tag;
          end
        end
      if (mul_due_valid[0]) begin
        if (bus_valid[2]) error("bus 2 carries a multiply and another op in one cycle");
        bus_valid[2] = 1'b1;
        bus_tag[2] = mul_due_tag[0];
      end
      for (int j = 0; j < 2; j++)
        if (load_valid[j]) begin
          bus_valid[4 + j] = 1'b1;
          bus_tag[4 + j] = load_tag[j];
        end
      mul_due_valid = {1'b0, mul_due_valid[1]};
      mul_due_tag = {7'd0, mul_due_tag[1]};
      if (grant[2] != null) begin
        if (grant[2].multiply() && grant[2].dst_valid) begin
          mul_due_valid[1] = 1'b1;
          mul_due_tag[1] = grant[2].dst_tag;
        end
      end

      // wakeup of entries and of ops waiting in the buffer
      for (int q = 0; q < QUEUES; q++)
        foreach (entries[q][i]) entries[q][i].wake(bus_valid, bus_tag);
      foreach (buffer[b])
        foreach (buffer[b].lane[l])
          if (buffer[b].lane[l] != null) buffer[b].lane[l].wake(bus_valid, bus_tag);

      // steer the head bundle
      if (buffer.size() > 0) begin
        iq_bundle head = buffer[0];
        bit blocked = 1'b0;
        int writes [QUEUES] = '{default: 0};
        for (int l = 0; l < 4 && !blocked; l++) begin
          iq_op op = head.lane[l];
          if (op != null) begin
            int q = target_queue(op.kind, room, taken);
            if (q < 0) begin
              for (int s = 0; s < QUEUES; s++)
                if (accepts(s, op.kind) && !room[s]) stall[s] = 1'b1;
              blocked = 1'b1;
            end else begin
              int bank_count [BANKS];
              for (int b = 0; b < BANKS; b++) bank_count[b] = count[q][b];
              place(q, op, bank_count);
              taken[q] = 1'b1;
              writes[q]++;
              head.lane[l] = null;
            end
          end
        end
        if (!blocked) void'(buffer.pop_front());

        // One op a queue a cycle. A queue has one write port, so the bench's
        // comparison of each issue port against this queue's ops only holds the
        // design to the rule while the model keeps it too.
        for (int q = 0; q < QUEUES; q++)
          if (writes[q] > 1) error($sformatf("queue %0d takes %0d ops in one cycle", q, writes[q]));
      end

      // dispatch
      last_transfer = exp_disp_ready && in.disp_valid != 4'd0 && !in.flush;
      if (last_transfer) begin
        iq_bundle bundle = new;
        for (int l = 0; l < 4; l++) begin
          if (in.disp_valid[l]) begin
            iq_op op = new;
            op.seq = next_seq++;
            op.kind = in.disp_kind[2*l +: 2];
            op.src_valid = {in.disp_src1_valid[l], in.disp_src0_valid[l]};
            op.src_ready = {in.disp_src1_ready[l], in.disp_src0_ready[l]};
            op.src_tag[0] = in.disp_src0_tag[7*l +: 7];
            op.src_tag[1] = in.disp_src1_tag[7*l +: 7];
            op.dst_valid = in.disp_dst_valid[l];
            op.dst_tag = in.disp_dst_tag[7*l +: 7];
            op.opcode = in.disp_opcode[20*l +: 20];
            op.imm = in.disp_imm[64*l +: 64];
            op.rob = in.disp_rob[8*l +: 8];
            op.wake(history_valid, history_tag);
            op.wake(bus_valid, bus_tag);
            bundle.lane[l] = op;
          end
        end
        buffer.push_back(bundle);
      end

      // issue pipeline
      for (int q = 0; q < QUEUES; q++) begin
        iq_op leaving = grant_pipe[q][1];
        grant_pipe[q][1] = grant_pipe[q][0];
        grant_pipe[q][0] = grant[q];
        if (in.flush) begin
          leaving = null;
          grant_pipe[q][0] = null;
          grant_pipe[q][1] = null;
        end
        exp_iss_valid[q] = leaving != null;
        if (leaving != null) begin
          exp_iss_op[q] = leaving;
          iss_known[q] = 1'b1;
        end
      end

      // flush
      if (in.flush) begin
        for (int q = 0; q < QUEUES; q++) entries[q].delete();
        buffer.delete();
        mul_due_valid = '0;
      end

      // entries granted in the previous cycle are free from the next
      for (int q = 0; q < QUEUES; q++) begin
        iq_op kept[$];
        foreach (entries[q][i])
          if (!(entries[q][i].granted && entries[q][i].grant_cycle == now - 1)) kept.push_back(entries[q][i]);
        entries[q] = kept;
      end

      // load returns are broadcast in the next cycle
      for (int j = 0; j < 2; j++) begin
        load_valid[j] = in.ld_valid[j] && !in.flush;
        load_tag[j] = in.ld_tag[7*j +: 7];
      end

      // wake_ outputs and the history seen by ops at the dispatch port
      reported = bus_valid;
      if (in.flush) reported[3:0] = 4'd0;
      for (int k = 0; k < BUSES; k++) begin
        exp_wake_valid[k] = reported[k];
        if (reported[k]) begin
          exp_wake_tag[k] = bus_tag[k];
          wake_known[k] = 1'b1;
        end else if (bus_valid[k]) begin
          // whether a killed broadcast moves the held tag is not specified
          wake_known[k] = 1'b0;
        end
      end
      history_valid = reported;
      history_tag = bus_tag;

      // resize controllers, and a check that a write with an open landing cycle changes nothing
      actions = resize_eval(control, occupancy, count, stall, allocation, order);
      if (pending_write) begin
        iq_resize_t other;
        landed = apply_write(control, pending_addr, pending_data, pending_strb);
        if (landed.resize_en || control.resize_en) begin
          other = resize_eval(landed, occupancy, count, stall, allocation, order);
          if (resize_differs(actions, other))
            error($sformatf("the write to 0x%03h may land in this cycle and changes a resize decision", pending_addr));
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (actions.close_bank[q] >= 0 && actions.close_bank[q] == alloc_bank[q])
          error($sformatf("queue %0d: close decided on the bank that became the allocation bank", q));
        if (actions.close_bank[q] >= 0 && actions.close_bank[q] != close_choice(q, alloc_bank[q], age_order[q]))
          error($sformatf("queue %0d: close decided while the allocation bank moved", q));
      end
      apply_resize(actions, in.flush, stall);

      // occupancy, commit and fetch sums
      if ((timer % 64) == 63) begin
        sample_count++;
        for (int q = 0; q < QUEUES; q++) occupancy_sum[q] += occupancy[q];
      end
      if (sample_count > (longint'(1) << (control.period > 10 ? 10 : control.period)))
        error("the period was shortened below the samples already taken");
      commit_sum += commit_delayed;
      fetch_sum += fetch_delayed;
      if (actions.period_end) begin
        sample_count = 0;
        commit_sum = 0;
        fetch_sum = 0;
        for (int q = 0; q < QUEUES; q++) occupancy_sum[q] = 0;
      end
      commit_delayed = in.ctr_commit;
      fetch_delayed = in.ctr_fetch;
      for (int q = 0; q < QUEUES; q++) stall_count[q] = actions.stall_count[q];

      // stall counters
      for (int q = 0; q < QUEUES; q++)
        if (stall[q]) begin
          bump(q, STALLS);
          if (in.flush) stall_flush_overlaps++;
        end

      // a register write lands at the end of this cycle
      if (pending_write && write_ready_to_apply) begin
        if (clear_pending) begin
          counter = clear_high;
          counter_low = clear_low;
          clear_pending = 1'b0;
        end
        control = apply_write(control, pending_addr, pending_data, pending_strb);
        pending_write = 1'b0;
        write_ready_to_apply = 1'b0;
      end

      timer++;
      exp_disp_ready = buffer.size() < 2;
    endfunction

    function void apply_resize(iq_resize_t r, bit flush, bit stall [QUEUES]);
      for (int q = 0; q < QUEUES; q++) begin
        int closing = closing_bank[q];
        if (r.dark[q]) begin
          bank_state[q][closing] = BANK_DARK;
          closing_bank[q] = -1;
        end else if (r.abandon[q]) begin
          bank_state[q][closing] = BANK_OPEN;
          closing_bank[q] = -1;
          bump(q, ABANDONS);
        end
        if (r.open_bank[q] >= 0) begin
          bank_state[q][r.open_bank[q]] = BANK_OPEN;
          make_youngest(q, r.open_bank[q]);
          bump(q, UPSIZES);
        end
        // a flush empties a bank that was closing at the start of the cycle
        if (flush && closing_bank[q] >= 0) begin
          bank_state[q][closing_bank[q]] = BANK_DARK;
          closing_bank[q] = -1;
        end
        if (r.close_bank[q] >= 0) begin
          bank_state[q][r.close_bank[q]] = BANK_CLOSING;
          closing_bank[q] = r.close_bank[q];
          close_start[q] = timer;
          bump(q, DOWNSIZES);
        end
      end
    endfunction

    // Bench queries

    function int open_banks(int q);
      int n = 0;
      for (int b = 0; b < BANKS; b++) if (bank_state[q][b] != BANK_DARK) n++;
      return n;
    endfunction

    function int occupancy(int q);
      return entries[q].size();
    endfunction

    function bit busy();
      if (buffer.size() != 0 || mul_due_valid != '0 || load_valid != '0) return 1'b1;
      for (int q = 0; q < QUEUES; q++) begin
        if (entries[q].size() != 0) return 1'b1;
        if (grant_pipe[q][0] != null || grant_pipe[q][1] != null || exp_iss_valid[q]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int cycles_to_sample();
      return int'(63 - (timer % 64));
    endfunction
  endclass

endpackage
