// One bank of a per-port queue: its entries, their wakeup comparators, the
// in-bank age matrix and the oldest-request select.
// An op is written into the lowest free slot and becomes the youngest entry of the
// bank. Every cycle each source compares its tag against the six live buses, and
// an entry requests once it is valid, not granted and has every valid source ready.
// A granted entry stops requesting at once and is freed one cycle later, after its
// payload row has been read.
module queue_bank
  import iq_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int BANK = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           flush,
  input  logic                           dark,

  input  logic                           write,
  input  logic [1:0]                     write_kind,
  input  logic                           write_src0_valid,
  input  logic [TAG_WIDTH-1:0]           write_src0_tag,
  input  logic                           write_src0_ready,
  input  logic                           write_src1_valid,
  input  logic [TAG_WIDTH-1:0]           write_src1_tag,
  input  logic                           write_src1_ready,
  input  logic                           write_dst_valid,
  input  logic [TAG_WIDTH-1:0]           write_dst_tag,

  input  logic [NUM_BUSES-1:0]           bus_valid,
  input  logic [NUM_BUSES*TAG_WIDTH-1:0] bus_tag,

  input  logic                           grant,
  output logic                           has_request,
  output logic [4:0]                     select_row,
  output logic [1:0]                     select_kind,
  output logic                           select_src0_valid,
  output logic [TAG_WIDTH-1:0]           select_src0_tag,
  output logic                           select_src1_valid,
  output logic [TAG_WIDTH-1:0]           select_src1_tag,
  output logic                           select_dst_valid,
  output logic [TAG_WIDTH-1:0]           select_dst_tag,

  output logic                           free,
  output logic [4:0]                     free_row,
  output logic                           empty,
  output logic [3:0]                     valid_count
);

  logic                           bank_clk;
  logic [NUM_BUSES-1:0]           live_valid;
  logic [NUM_BUSES*TAG_WIDTH-1:0] live_tag;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] src0_ready;
  logic [ENTRIES-1:0] src1_ready;
  logic [ENTRIES-1:0] src0_valid;
  logic [ENTRIES-1:0] src1_valid;
  logic [ENTRIES-1:0] dst_valid;
  logic [1:0]           kind     [ENTRIES];
  logic [TAG_WIDTH-1:0] src0_tag [ENTRIES];
  logic [TAG_WIDTH-1:0] src1_tag [ENTRIES];
  logic [TAG_WIDTH-1:0] dst_tag  [ENTRIES];

  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] write_entry;
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] select;

  function automatic logic tag_match(
    input logic [TAG_WIDTH-1:0]           tag,
    input logic [NUM_BUSES-1:0]           buses_valid,
    input logic [NUM_BUSES*TAG_WIDTH-1:0] buses_tag
  );
    logic match;
    match = 1'b0;
    for (int k = 0; k < NUM_BUSES; k++) begin
      match = match | (buses_valid[k] & (buses_tag[k*TAG_WIDTH+:TAG_WIDTH] == tag));
    end
    return match;
  endfunction

  // bank clock, stopped while dark
  clock_gate #(
    .DRIVE(8)
  ) u_bank_gate (
    .clk(clk),
    .enable(!dark),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(bank_clk)
  );

  // dark banks hold their compare inputs at zero
  assign live_valid = bus_valid & {NUM_BUSES{!dark}};
  assign live_tag = bus_tag & {(NUM_BUSES*TAG_WIDTH){!dark}};

  // incoming tags against the live buses
  logic write_src0_match;
  logic write_src1_match;

  assign write_src0_match = tag_match(write_src0_tag, live_valid, live_tag);
  assign write_src1_match = tag_match(write_src1_tag, live_valid, live_tag);

  // allocation slot
  always_comb begin
    lowest_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        lowest_free = '0;
        lowest_free[i] = 1'b1;
      end
    end
  end

  assign write_entry = lowest_free & {ENTRIES{write}};

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic                 entry_clk;
    logic                 entry_valid;
    logic                 entry_granted;
    logic                 entry_src0_ready;
    logic                 entry_src1_ready;
    logic                 entry_src0_valid;
    logic                 entry_src1_valid;
    logic                 entry_dst_valid;
    logic [1:0]           entry_kind;
    logic [TAG_WIDTH-1:0] entry_src0_tag;
    logic [TAG_WIDTH-1:0] entry_src1_tag;
    logic [TAG_WIDTH-1:0] entry_dst_tag;
    logic                 src0_ready_next;
    logic                 src1_ready_next;

    // dispatch fields
    // One gate for all 26 fields keeps the number of gates on the free-running
    // clock down, since each costs clock power in every cycle even when idle.
    clock_gate #(
      .DRIVE(4)
    ) u_entry_gate (
      .clk(clk),
      .enable(write_entry[i]),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_src0_valid <= write_src0_valid;
      entry_src0_tag <= write_src0_tag;
      entry_src1_valid <= write_src1_valid;
      entry_src1_tag <= write_src1_tag;
      entry_kind <= write_kind;
      entry_dst_valid <= write_dst_valid;
      entry_dst_tag <= write_dst_tag;
    end

    assign src0_valid[i] = entry_src0_valid;
    assign src0_tag[i] = entry_src0_tag;
    assign src1_valid[i] = entry_src1_valid;
    assign src1_tag[i] = entry_src1_tag;
    assign kind[i] = entry_kind;
    assign dst_valid[i] = entry_dst_valid;
    assign dst_tag[i] = entry_dst_tag;

    // wakeup compare
    // The incoming tags are compared once for the bank and picked after the
    // compare, so the write strobe stays off the comparator inputs.
    assign src0_ready_next = write_entry[i] ? (write_src0_ready | write_src0_match) : (src0_ready[i] | tag_match(src0_tag[i], live_valid, live_tag));
    assign src1_ready_next = write_entry[i] ? (write_src1_ready | write_src1_match) : (src1_ready[i] | tag_match(src1_tag[i], live_valid, live_tag));

    // entry state
    // The ready bits have no reset to keep the reset gate off the wakeup loop.
    // They are loaded on every write and are not looked at while the entry is free.
    always_ff @(posedge bank_clk) begin
      entry_src0_ready <= src0_ready_next;
      entry_src1_ready <= src1_ready_next;
    end

    always_ff @(posedge bank_clk) begin
      if (reset || flush) begin
        entry_valid <= 1'b0;
        entry_granted <= 1'b0;
      end else begin
        entry_valid <= write_entry[i] | (entry_valid & !entry_granted);
        entry_granted <= grant & select[i];
      end
    end

    assign valid[i] = entry_valid;
    assign granted[i] = entry_granted;
    assign src0_ready[i] = entry_src0_ready;
    assign src1_ready[i] = entry_src1_ready;

    assign request[i] = valid[i] & !granted[i] & (!src0_valid[i] | src0_ready[i]) & (!src1_valid[i] | src1_ready[i]);
  end

  // in-bank age order and select
  logic [ENTRIES*ENTRIES-1:0] unused_older;

  age_matrix #(
    .N(ENTRIES)
  ) u_age (
    .clk(bank_clk),
    .reset(reset),
    .make_youngest_first('0),
    .make_youngest(write_entry),
    .request(request),
    .grant_oldest(select),
    .older(unused_older)
  );

  assign has_request = |request;

  // selected op, one-hot AND-OR
  always_comb begin
    select_row = '0;
    select_kind = '0;
    select_src0_valid = 1'b0;
    select_src0_tag = '0;
    select_src1_valid = 1'b0;
    select_src1_tag = '0;
    select_dst_valid = 1'b0;
    select_dst_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_row = select_row | ({5{select[i]}} & 5'(BANK * ENTRIES + i));
      select_kind = select_kind | ({2{select[i]}} & kind[i]);
      select_src0_valid = select_src0_valid | (select[i] & src0_valid[i]);
      select_src0_tag = select_src0_tag | ({TAG_WIDTH{select[i]}} & src0_tag[i]);
      select_src1_valid = select_src1_valid | (select[i] & src1_valid[i]);
      select_src1_tag = select_src1_tag | ({TAG_WIDTH{select[i]}} & src1_tag[i]);
      select_dst_valid = select_dst_valid | (select[i] & dst_valid[i]);
      select_dst_tag = select_dst_tag | ({TAG_WIDTH{select[i]}} & dst_tag[i]);
    end
  end

  // occupancy
  assign free = !(&valid);
  assign empty = !(|valid);

  always_comb begin
    free_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_row = free_row | ({5{lowest_free[i]}} & 5'(BANK * ENTRIES + i));
    end
  end

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_count = valid_count + 4'(valid[i]);
    end
  end

endmodule
