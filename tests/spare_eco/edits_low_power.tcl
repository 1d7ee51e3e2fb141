# release 1.6: a spare buffer's input moved from its tie net onto the register output beside it; the
# buffer's output stays open, so the block's function is unchanged and only the routing of two nets
set spare_connections {
  { spare_c18_buf_0 A {u_back/u_fft/write_data_q[6]$_DFF_P_} QN }
}
