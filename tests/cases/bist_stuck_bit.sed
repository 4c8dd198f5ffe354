# Bit 13 of word 77 reads as 0 whatever was written
s/rd_out <= memory\[addr_in\];/rd_out <= addr_in == 8'd77 ? memory[addr_in] \& ~64'h2000 : memory[addr_in];/
