module bbf_booth_encoder (
  input  [2:0] bits,
  input        invert,
  output       one,
  output       two,
  output       negative
);

  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

  // a zero digit may come out negative, which is harmless because ~0 + 1 = 0
  assign negative = bits[2] ^ invert;

endmodule
