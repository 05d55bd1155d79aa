module unit_trace;
  string file;

  initial begin
    if ($value$plusargs("trace=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, sct_top.u_cov_update);
      $dumpvars(0, sct_top.u_dir_track);
      $dumpvars(0, sct_top.u_chan_out);
      $dumpvars(0, sct_top.u_code_gen);
      $dumpvars(0, sct_top.u_sample_dist);
      $dumpvars(0, sct_top.u_link_fifo);
      $dumpvars(0, sct_top.u_ahb_slave);
    end
  end
endmodule

bind sct_top unit_trace u_unit_trace();
