  // Atomics alone from a fresh start, in the workload run's order of QPs and in the order in which they fell due
  task run_stall_probe();
    for (int order = 0; order < 2; order++) begin
      setup_many(0, 256);
      gen_by_due = order;
      start_generator(MIX_ATOMIC);
      cycles(3000);
      stall_probe_count.delete();
      stall_probe_on = 1;
      rate_clear();
      rate_mark();
      cycles(6000);
      rate_add();
      stall_probe_on = 0;
      rate_report(order ? "atomics, order of falling due" : "atomics, workload order",
                  order ? "probe_due_atomic" : "probe_own_atomic", 2'b11, 2'b11);
      foreach (stall_probe_count[name])
        $display("PROBE %s: %0d", name, stall_probe_count[name]);
      stop_generator();
    end
    gen_by_due = 0;
  endtask

