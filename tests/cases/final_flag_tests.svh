// Mutant 28 of the partition's draw in release 1.3 sets the final-checks flag of tracker entry
// 15 at every clock of the entry, so that entry reads its frame's checks as final from its
// first beat on. The egress then sends a beat that may carry FCS bytes without waiting for the
// checks. The locked bench's case of a late short last beat, in which the egress catches up
// with the frame and must wait, runs eight frames a port, so it meets eight of the 32 entries,
// and in the errors run those do not include entry 15 of port 0, the partition that the
// mutant runs judge. This sequence runs that case five times, 40 frames a port, through every
// entry of every port's tracker, and the scoreboard judges every frame.
class final_flag_tests extends ctp_tests;

  function new(ctp_env env);
    super.new(env);
  endfunction

  task run(string name);
    start();
    for (int round = 0; round < 5; round++) late_short_end();
    check_counters("final flag");
  endtask

endclass
