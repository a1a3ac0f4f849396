# Registers of the patched RTL that the metal-only change builds from spare
# flip-flops, each named by the net on the spare's Q_N pin
# (eco/discard_flag.tcl). Read by make meco-eq, which pairs them and the
# clones of existing registers with the patched synthesis's registers.
u_stream_in.discard_flag      eco_flag_n
u_stream_in.discard_leaving   eco_flag_leaving_n
