// Fault injection into the tag macro models, set by the bench
package l1d_fault_pkg;

  // one-shot bit flip in a stored tag row, taken at the next clock edge
  bit tag_flip_arm = 0;
  int tag_flip_macro = 0;
  int tag_flip_row = 0;
  logic [63:0] tag_flip_mask = '0;

endpackage
