package sync_stats;

  bit metastable = 1'b0;
  int late = 0;
  int state = 0;

  // one sequence for every synchronizer, so that two of them sampling the
  // same change can resolve differently
  function automatic bit draw();
    return 1'($random(state));
  endfunction

endpackage
