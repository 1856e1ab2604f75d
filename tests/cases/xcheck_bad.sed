# Drop the reset of the write response valid in the AXI slave
/if (slave_reset) begin/,/end else if/{
  /^ *bvalid <= 1'b0;$/d
}
