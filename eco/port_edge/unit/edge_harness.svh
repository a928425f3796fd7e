// Checks, trial groups and verdict of the reset edge benches, included inside each bench
// The bench gives FIRST_OFFSET, LAST_OFFSET, TIME_OUT, run_trial and group_tally.

// checks
int    failures = 0;
int    trials = 0;
string trial_name = "power-up";

function automatic void fail(string message);
  failures++;
  $display("BENCH FAIL %s: %s", trial_name, message);
  $error("%s", message);
endfunction

// trial groups
task automatic run_group(string name);
  int failures_before;
  int tally = 0;
  bit counted;
  bit known;
  int failed_trials = 0;
  int first_failed = 0;
  int last_failed = 0;

  for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
    failures_before = failures;
    run_trial(name, offset, counted, known);
    if (!known) begin
      fail($sformatf("no trial group %s", name));
      return;
    end
    tally += counted;
    if (failures != failures_before) begin
      if (failed_trials == 0) first_failed = offset;
      last_failed = offset;
      failed_trials++;
    end
  end
  $display("GROUP %s: %0d trials from %0d to %0d ps, %s, %s",
           name, LAST_OFFSET - FIRST_OFFSET + 1, FIRST_OFFSET, LAST_OFFSET,
           group_tally(name, tally, LAST_OFFSET - FIRST_OFFSET + 1),
           failed_trials == 0 ? "none failed" :
           $sformatf("%0d failed, at offsets from %0d to %0d ps", failed_trials, first_failed, last_failed));
endtask

// Groups named by the plusarg, separated by commas, then the verdict
task automatic run_groups(string groups);
  int start = 0;

  for (int i = 0; i <= groups.len(); i++) begin
    if (i == groups.len() || groups[i] == ",") begin
      run_group(groups.substr(start, i - 1));
      start = i + 1;
    end
  end

  if (failures == 0) $display("BENCH PASS %0d trials", trials);
  else $display("BENCH FAIL %0d failures in %0d trials", failures, trials);
  $finish;
endtask

// A run that hangs fails.
initial begin
  #(TIME_OUT);
  $display("BENCH FAIL time-out");
  $fatal(1, "time-out");
end
