# outputs and registers whose fan-in changes in the patch
acq_data[*]
