# registers whose next state the patch changes, and the ones it adds
u_regs.enable_request[2]
u_regs.enable_request[3]
u_regs.enable_active[2]
u_regs.enable_active[3]
u_regs.read_value[2]
u_regs.read_value[3]
u_regs.read_value[10]
u_regs.read_value[11]
u_outer.integrator_amplitude[*]
u_outer.integrator_phase[*]
u_outer.sp_amplitude[*]
u_outer.sp_phase[*]
