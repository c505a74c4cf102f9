# registers of the patched RTL that keep the name of their release 1.1 twin
^u_end_discard\.sample\[(\d+)\]_reg$ acq_data[\1]_reg
