# The clamp of u_port3's exp_valid becomes a buffer, so the output reaches the slice register unclamped.
/AND2x[0-9]*_ASAP7_75t_[A-Z]* *\\*u_clamp3[.\\/]*g_bit\\*\[64\\*\][.\\/]*u_and/,/);/{
s/AND2x[0-9]*_ASAP7_75t_[A-Z]*/BUFx2_ASAP7_75t_R/
/\.B(/d
}
