// Self-check of the reference model on hand-worked values.
module spf_model_check;
  int errors;

  initial begin
    errors = spf_model_pkg::self_check();
    if (errors != 0)
      $display("MODEL FAIL: %0d hand-worked values disagree", errors);
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
