out_data[*]
