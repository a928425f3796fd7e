// One per-port queue: four banks, the bank age order, select and allocation.
// Each bank picks its oldest requesting entry while a 4x4 age matrix picks the
// oldest bank with any request, and both results drive one-hot AND-OR multiplexers,
// so the grant and the broadcast tag leave the queue without a priority chain.
// New ops go into the allocation bank, and when it is full into the lowest-numbered
// empty open bank, which then becomes the allocation bank and the youngest bank.
// Queue 2 delays the broadcast of a multiply by two cycles and books bus 2 for it.
module port_queue
  import iq_pkg::*;
#(
  parameter int QUEUE = 0,
  parameter int ENTRIES_PER_BANK = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           flush,

  input  logic                           write_valid,
  input  logic [1:0]                     write_kind,
  input  logic                           write_src0_valid,
  input  logic [TAG_WIDTH-1:0]           write_src0_tag,
  input  logic                           write_src0_ready,
  input  logic                           write_src1_valid,
  input  logic [TAG_WIDTH-1:0]           write_src1_tag,
  input  logic                           write_src1_ready,
  input  logic                           write_dst_valid,
  input  logic [TAG_WIDTH-1:0]           write_dst_tag,
  output logic                           room,
  output logic [4:0]                     write_row,

  input  logic [NUM_BUSES-1:0]           bus_valid,
  input  logic [NUM_BUSES*TAG_WIDTH-1:0] bus_tag,
  output logic                           bcast_valid,
  output logic [TAG_WIDTH-1:0]           bcast_tag,

  output logic                           grant_valid,
  output logic [4:0]                     grant_row,
  output logic [1:0]                     grant_kind,
  output logic                           grant_src0_valid,
  output logic [TAG_WIDTH-1:0]           grant_src0_tag,
  output logic                           grant_src1_valid,
  output logic [TAG_WIDTH-1:0]           grant_src1_tag,
  output logic                           grant_dst_valid,
  output logic [TAG_WIDTH-1:0]           grant_dst_tag,

  input  logic [NUM_BANKS-1:0]           bank_dark,
  input  logic [NUM_BANKS-1:0]           bank_closing,
  input  logic [NUM_BANKS-1:0]           bank_reopen,
  output logic [NUM_BANKS-1:0]           bank_empty,
  output logic [1:0]                     alloc_bank,
  output logic [NUM_BANKS-1:0]           close_candidate,
  output logic [5:0]                     valid_count
);

  logic [NUM_BANKS-1:0] bank_write;
  logic [NUM_BANKS-1:0] bank_grant;
  logic [NUM_BANKS-1:0] bank_has_request;
  logic [NUM_BANKS-1:0] bank_select;
  logic [NUM_BANKS-1:0] bank_free;
  logic [4:0]           bank_free_row  [NUM_BANKS];
  logic [3:0]           bank_count     [NUM_BANKS];
  logic [4:0]           bank_row       [NUM_BANKS];
  logic [1:0]           bank_kind      [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_src0_valid;
  logic [TAG_WIDTH-1:0] bank_src0_tag  [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_src1_valid;
  logic [TAG_WIDTH-1:0] bank_src1_tag  [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_dst_valid;
  logic [TAG_WIDTH-1:0] bank_dst_tag   [NUM_BANKS];

  logic                 any_request;
  logic                 hold;

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    queue_bank #(
      .ENTRIES(ENTRIES_PER_BANK),
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .flush(flush),
      .dark(bank_dark[b]),
      .write(bank_write[b]),
      .write_kind(write_kind),
      .write_src0_valid(write_src0_valid),
      .write_src0_tag(write_src0_tag),
      .write_src0_ready(write_src0_ready),
      .write_src1_valid(write_src1_valid),
      .write_src1_tag(write_src1_tag),
      .write_src1_ready(write_src1_ready),
      .write_dst_valid(write_dst_valid),
      .write_dst_tag(write_dst_tag),
      .bus_valid(bus_valid),
      .bus_tag(bus_tag),
      .grant(bank_grant[b]),
      .has_request(bank_has_request[b]),
      .select_row(bank_row[b]),
      .select_kind(bank_kind[b]),
      .select_src0_valid(bank_src0_valid[b]),
      .select_src0_tag(bank_src0_tag[b]),
      .select_src1_valid(bank_src1_valid[b]),
      .select_src1_tag(bank_src1_tag[b]),
      .select_dst_valid(bank_dst_valid[b]),
      .select_dst_tag(bank_dst_tag[b]),
      .free(bank_free[b]),
      .free_row(bank_free_row[b]),
      .empty(bank_empty[b]),
      .valid_count(bank_count[b])
    );
  end

  // allocation
  logic                 order_clk;
  logic                 order_enable;
  logic [NUM_BANKS-1:0] alloc_onehot;
  logic [NUM_BANKS-1:0] open_empty;
  logic [NUM_BANKS-1:0] new_bank;
  logic [NUM_BANKS-1:0] target_bank;
  logic                 alloc_has_free;
  logic                 alloc_move;

  // The allocation bank can start closing when the resize decision and an
  // allocation move meet in one cycle, so it takes ops only while it is open.
  assign alloc_has_free = |(alloc_onehot & bank_free & ~bank_dark & ~bank_closing);
  assign open_empty = ~bank_dark & ~bank_closing & bank_empty;

  always_comb begin
    new_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (open_empty[b]) begin
        new_bank = '0;
        new_bank[b] = 1'b1;
      end
    end
  end

  assign target_bank = alloc_has_free ? alloc_onehot : new_bank;
  assign room = |target_bank;
  // The write strobe ignores flush to keep flush off the ready-bit path. The
  // entry's valid bit is cleared by the flush anyway, and the allocation state
  // does not move in a flush cycle.
  assign bank_write = target_bank & {NUM_BANKS{write_valid}};
  assign alloc_move = write_valid & !flush & !alloc_has_free & room;

  always_comb begin
    write_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_row = write_row | ({5{target_bank[b]}} & bank_free_row[b]);
    end
  end

  // bank age order
  // A reopen in the cycle of an allocation move is applied after it, so the
  // reopened bank ends up as the youngest and the new allocation bank next to it.
  logic [NUM_BANKS*NUM_BANKS-1:0] bank_older;

  assign order_enable = alloc_move | (|bank_reopen);

  clock_gate #(
    .DRIVE(2)
  ) u_order_gate (
    .clk(clk),
    .enable(order_enable),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (reset) begin
      alloc_onehot <= 4'b0001;
    end else if (alloc_move) begin
      alloc_onehot <= new_bank;
    end
  end

  age_matrix #(
    .N(NUM_BANKS)
  ) u_bank_age (
    .clk(order_clk),
    .reset(reset),
    .make_youngest_first(new_bank & {NUM_BANKS{alloc_move}}),
    .make_youngest(bank_reopen),
    .request(bank_has_request),
    .grant_oldest(bank_select),
    .older(bank_older)
  );

  always_comb begin
    alloc_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_bank = alloc_bank | ({2{alloc_onehot[b]}} & 2'(b));
    end
  end

  // close candidate
  logic [NUM_BANKS-1:0] closable;

  assign closable = ~bank_dark & ~bank_closing & ~alloc_onehot;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      close_candidate[b] = closable[b];
      for (int c = 0; c < NUM_BANKS; c++) begin
        if (c != b) begin
          close_candidate[b] = close_candidate[b] & (!closable[c] | bank_older[b*NUM_BANKS+c]);
        end
      end
    end
  end

  // occupancy
  always_comb begin
    valid_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      valid_count = valid_count + 6'(bank_count[b]);
    end
  end

  // grant multiplexer
  assign any_request = |bank_has_request;
  assign bank_grant = bank_select & {NUM_BANKS{!hold}};

  always_comb begin
    grant_row = '0;
    grant_kind = '0;
    grant_src0_valid = 1'b0;
    grant_src0_tag = '0;
    grant_src1_valid = 1'b0;
    grant_src1_tag = '0;
    grant_dst_valid = 1'b0;
    grant_dst_tag = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_row = grant_row | ({5{bank_select[b]}} & bank_row[b]);
      grant_kind = grant_kind | ({2{bank_select[b]}} & bank_kind[b]);
      grant_src0_valid = grant_src0_valid | (bank_select[b] & bank_src0_valid[b]);
      grant_src0_tag = grant_src0_tag | ({TAG_WIDTH{bank_select[b]}} & bank_src0_tag[b]);
      grant_src1_valid = grant_src1_valid | (bank_select[b] & bank_src1_valid[b]);
      grant_src1_tag = grant_src1_tag | ({TAG_WIDTH{bank_select[b]}} & bank_src1_tag[b]);
      grant_dst_valid = grant_dst_valid | (bank_select[b] & bank_dst_valid[b]);
      grant_dst_tag = grant_dst_tag | ({TAG_WIDTH{bank_select[b]}} & bank_dst_tag[b]);
    end
  end

  assign grant_valid = any_request & !hold;

  // broadcast
  if (QUEUE == 2) begin : gen_multiply_booking
    logic                 booking_clk;
    logic                 single_cycle_dst;
    logic                 multiply_capture;
    logic                 pending_valid;
    logic [TAG_WIDTH-1:0] pending_tag;
    logic                 booked_valid;
    logic [TAG_WIDTH-1:0] booked_tag;

    // An older single-cycle op with a destination waits rather than let a younger
    // multiply pass it while bus 2 is booked.
    assign single_cycle_dst = (grant_kind != KIND_MUL) & grant_dst_valid;
    assign hold = booked_valid & single_cycle_dst;
    assign multiply_capture = grant_valid & (grant_kind == KIND_MUL) & grant_dst_valid;

    // The gate opens on any request so that the late grant reaches only D pins.
    clock_gate #(
      .DRIVE(2)
    ) u_booking_gate (
      .clk(clk),
      .enable(any_request | pending_valid | booked_valid),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(booking_clk)
    );

    always_ff @(posedge booking_clk) begin
      if (reset || flush) begin
        pending_valid <= 1'b0;
        booked_valid <= 1'b0;
      end else begin
        pending_valid <= multiply_capture;
        booked_valid <= pending_valid;
      end
    end

    always_ff @(posedge booking_clk) begin
      pending_tag <= grant_dst_tag;
      booked_tag <= pending_tag;
    end

    assign bcast_valid = booked_valid | (any_request & single_cycle_dst);
    assign bcast_tag = booked_valid ? booked_tag : grant_dst_tag;
  end else begin : gen_single_cycle
    assign hold = 1'b0;
    assign bcast_valid = any_request & grant_dst_valid;
    assign bcast_tag = grant_dst_tag;
  end

endmodule
