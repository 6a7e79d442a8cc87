# a cell that the import added listed as an exception
s/^except = \[\]$/except = ["eco3_gate_u_frontend_g_channel_0__level_0__D"]/
