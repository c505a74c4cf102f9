# patched register names back to the release's
^u_end\.sample\[(\d+)\]_reg$ out_data[\1]_reg
