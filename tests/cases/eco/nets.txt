changed
single
