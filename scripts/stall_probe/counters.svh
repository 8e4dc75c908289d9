  // STALL PROBE
  always @(posedge clk) if (stall_probe_on) begin
    stall_probe_count["cycles"]++;
    if (rs_tvalid && rs_tready)
      stall_probe_count["response accepted"]++;
    if (rs_tvalid && !rs_tready)
      stall_probe_count["response offered, not ready"]++;
    if (rq_tvalid && !rq_tready)
      stall_probe_count["request offered, not ready"]++;

    // front stall causes, first that applies
    if (dut.u_rsp_checker.back_stall_q)
      stall_probe_count["front stall: back stages held (acked-value entry stays full)"]++;
    else if (dut.u_rsp_checker.s2_valid && dut.u_rsp_checker.s2_read && dut.u_rsp_checker.read_lose)
      stall_probe_count["front stall: read meets a held write"]++;
    else if (dut.u_rsp_checker.s2_valid && dut.u_rsp_checker.s2_read && dut.u_rsp_checker.back_stall_next)
      stall_probe_count["front stall: read waits for a predicted back stall"]++;
    if (dut.u_rsp_checker.s0_order_hold && !dut.u_rsp_checker.front_stall)
      stall_probe_count["stage 0 order wait alone"]++;
    if (!dut.u_rsp_checker.rs_room)
      stall_probe_count["verdict lane full"]++;

    // reads issued and reads held, by banks read
    if (dut.u_rsp_checker.s2_valid && dut.u_rsp_checker.s2_read && !dut.u_rsp_checker.front_stall)
      stall_probe_count[$sformatf("read issued, %0d banks", $countones(dut.u_rsp_checker.s2_mask))]++;
    if (dut.u_rsp_checker.s2_valid && dut.u_rsp_checker.s2_read && dut.u_rsp_checker.read_lose) begin
      stall_probe_count[$sformatf("read held, %0d banks", $countones(dut.u_rsp_checker.s2_mask))]++;
      if ((dut.u_rsp_checker.s2_mask & dut.u_rec_store.rq_hold_valid) != 0)
        stall_probe_count["read held by a request write"]++;
      if ((dut.u_rsp_checker.s2_mask & dut.u_rec_store.ak_hold_valid) != 0)
        stall_probe_count["read held by an acked-value write"]++;
    end
  end
