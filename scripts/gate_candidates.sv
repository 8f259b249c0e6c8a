// CANDIDATE GROUPS
// Write and candidate enable duty of the largest register groups on a free-running clock in the RTL of
// release 3.0. Each write row is the group's own load condition, and each gate row the enable that a
// clock gate would take from registered state. The probe module is that of
// the gate duty run.
// VLC OUTPUT RING
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_write_any"))
  u_ring_write_any (.clk(clk), .enable(to_ring), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_gate_held"))
  u_ring_gate_held (.clk(clk), .enable(out_count != 0), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_gate_quad0"))
  u_ring_gate_quad0 (.clk(clk), .enable(out_count != 0 && ring_write[4:2] == 3'd0), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_gate_quad3"))
  u_ring_gate_quad3 (.clk(clk), .enable(out_count != 0 && ring_write[4:2] == 3'd3), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_gate_entry0"))
  u_ring_gate_entry0 (.clk(clk), .enable(out_count != 0 && ring_write == 5'd0), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_vlc puffin_gate_duty #(.MODULE("puffin_vlc"), .PORT("ring_gate_entry5"))
  u_ring_gate_entry5 (.clk(clk), .enable(out_count != 0 && ring_write == 5'd5), .test_enable(1'b0), .gated_clock(1'b0));

// PREDICTION COLUMNS AND ROWS
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("column_write_any"))
  u_column_write_any (.clk(clk), .enable(edge_fire && f_intra), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("column_gate_ready_kind0"))
  u_column_gate_ready_kind0 (.clk(clk), .enable(fin_ok && f_intra && f_kind == 3'd0), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("column_gate_ready_kind1"))
  u_column_gate_ready_kind1 (.clk(clk), .enable(fin_ok && f_intra && f_kind == 3'd1), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("column_gate_ready_kind4"))
  u_column_gate_ready_kind4 (.clk(clk), .enable(fin_ok && f_intra && f_kind == 3'd4), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("dc_gate"))
  u_dc_gate (.clk(clk), .enable(final_live && setup_done[x] && slot_intra[x]), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("dc_write_any"))
  u_dc_write_any (.clk(clk), .enable(finalize && slot_intra[x]), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("slot_write_any"))
  u_slot_write_any (.clk(clk), .enable(job_fire), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_pred puffin_gate_duty #(.MODULE("puffin_pred"), .PORT("slot_pred_write_any"))
  u_slot_pred_write_any (.clk(clk), .enable(decide), .test_enable(1'b0), .gated_clock(1'b0));

// SCAN OUTPUT DATA
bind puffin_scan puffin_gate_duty #(.MODULE("puffin_scan"), .PORT("out_data_write"))
  u_out_data_write (.clk(clk), .enable(out_free), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_scan puffin_gate_duty #(.MODULE("puffin_scan"), .PORT("out_data_valid_next"))
  u_out_data_valid_next (.clk(clk), .enable(arrive || skid_count != 2'd0), .test_enable(1'b0), .gated_clock(1'b0));

// CONTROL QUEUES
bind puffin_ctl puffin_gate_duty #(.MODULE("puffin_ctl"), .PORT("job_cmd_write"))
  u_job_cmd_write (.clk(clk), .enable(take && cmd_data[63:60] == OP_BLOCK), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_ctl puffin_gate_duty #(.MODULE("puffin_ctl"), .PORT("job_cmd_gate"))
  u_job_cmd_gate (.clk(clk), .enable(cmd_ready), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_ctl puffin_gate_duty #(.MODULE("puffin_ctl"), .PORT("entry1_gate"))
  u_entry1_gate (.clk(clk), .enable(queue_count != 2'd0), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_ctl puffin_gate_duty #(.MODULE("puffin_ctl"), .PORT("entry2_gate"))
  u_entry2_gate (.clk(clk), .enable(queue_count[1]), .test_enable(1'b0), .gated_clock(1'b0));
bind puffin_ctl puffin_gate_duty #(.MODULE("puffin_ctl"), .PORT("result_gate"))
  u_result_gate (.clk(clk), .enable(res_count != 2'd0 || pop), .test_enable(1'b0), .gated_clock(1'b0));
