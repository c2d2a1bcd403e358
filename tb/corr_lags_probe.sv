module corr_lags_probe #(
  parameter int CORR_LAGS = 2
) ();

  int expected = 2;

  initial begin
    void'($value$plusargs("corr_lags=%d", expected));
    $display("CORR_LAGS %0d in %m", CORR_LAGS);
    if (CORR_LAGS != expected)
      $error("CORR_LAGS is %0d, the run expects %0d", CORR_LAGS, expected);
  end

endmodule

bind mrc_chan corr_lags_probe #(.CORR_LAGS(CORR_LAGS)) u_corr_lags_probe ();
