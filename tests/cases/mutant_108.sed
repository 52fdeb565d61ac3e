# ======================================================================
# mutant_108.sed
# Attribute box return word, bit 1 inverted at the register
# ======================================================================
# Every reader of return_word sees bit 1 inverted. The register's hold is
# one of those readers, as in the flop with a feedback select that
# synthesis reads, so bit 1 of the stored word toggles in every cycle
# without a returned word.
/^  logic \[3:0\]          return_word;$/a\
  logic [3:0]          return_word_q;\
  assign return_word = return_word_q ^ 4'b0010;
/^  assign returned = rb_valid && returning;$/,/^    if (rst) begin$/{
/^    if (rst) begin$/i\
    return_word_q <= return_word;
}
s/^\( *\)return_word <= /\1return_word_q <= /
