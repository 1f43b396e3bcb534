// Counts the six-bank slice accesses at row edges, replica-1 row carries and the last words.
module reach_monitor
  import map_pkg::*;
#(
  parameter int SOURCES = 6
) (
  input logic                               clk,
  input logic                               reset_n,
  input logic [SOURCES-1:0]                 source_valid,
  input logic [SOURCES-1:0][BANK_BITS-1:0]  source_bank,
  input logic [SOURCES-1:0][ROW_BITS-1:0]   source_row
);

  localparam int WORDS = 3 * REPLICA_DEPTH;
  localparam int PERCPU_LAST = REPLICA_DEPTH - 1;
  localparam int SHARED_LAST = WORDS - 1;

  // Sources 2 and 5 carry the replica-1 word of a summed read, now and deferred
  localparam logic [SOURCES-1:0] REPLICA_SOURCES = 6'b100100;

  string path;
  bit    armed;        // the slice has seen its reset, so a random start state is never counted
  bit    last_slice;   // holds shared position SHARED_DEPTH - 1
  bit    earlier [WORDS];
  bit    current [WORDS];

  longint wrap_pairs;
  longint carries;
  longint carry_misplaced;
  longint percpu_last;
  longint shared_last;
  longint accesses;

  initial begin
    path = $sformatf("%m");
    armed = 1'b0;
    last_slice = 1'b0;
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_slice_r3") last_slice = 1'b1;
    wrap_pairs = 0;
    carries = 0;
    carry_misplaced = 0;
    percpu_last = 0;
    shared_last = 0;
    accesses = 0;
  end

  // PER CYCLE
  // A row-edge pair is word 6r+5 followed by word 6r+6 in the same cycle or in the slice's
  // last earlier cycle with an access. A carry is a replica-1 read whose replica-0 word
  // w = word - D has w mod BANKS + D mod BANKS >= BANKS.
  always @(posedge clk) begin
    int word;
    int base;
    bit any;
    if (!reset_n) armed <= 1'b1;
    if (reset_n && armed) begin
      any = 1'b0;
      foreach (current[w]) current[w] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_valid[s] === 1'b1) begin
          word = int'(source_row[s]) * BANKS + int'(source_bank[s]);
          if (word < WORDS) current[word] = 1'b1;
          any = 1'b1;
          accesses++;

          if (REPLICA_SOURCES[s]) begin
            base = word - REPLICA_DEPTH;
            if (base >= 0 && base < REPLICA_DEPTH && base % BANKS + REPLICA_BANK_STEP >= BANKS) begin
              carries++;
              if (int'(source_row[s]) != base / BANKS + REPLICA_ROW_STEP + 1) carry_misplaced++;
            end
          end

          if (word == PERCPU_LAST || word == REPLICA_DEPTH + PERCPU_LAST) percpu_last++;
          if (word == SHARED_LAST && last_slice) shared_last++;
        end
      end

      if (any) begin
        for (int w = BANKS; w < WORDS; w += BANKS)
          if (current[w] && (current[w - 1] || earlier[w - 1])) wrap_pairs++;
        earlier = current;
      end
    end
  end

  // The line starts with "- " so that the bench's verdict, its last other line, is kept
  final
    $display("- REACH %s accesses=%0d wrap_pairs=%0d carries=%0d carry_misplaced=%0d percpu_last=%0d shared_last=%0d",
             path, accesses, wrap_pairs, carries, carry_misplaced, percpu_last, shared_last);

endmodule

bind slice_steer reach_monitor u_reach_monitor (
  .clk          (clk),
  .reset_n      (reset_n),
  .source_valid (source_valid),
  .source_bank  (source_bank),
  .source_row   (source_row)
);
