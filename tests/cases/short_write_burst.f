+define+WRITE_BURST=7
