# Refuse writes to ID and STATUS

# A gate line is: gate NET FUNCTION INPUT..., with the inputs in the cell's pin order (A B, or
# A1 A2 B1 B2). A loads line moves every load that a net had in the routed tile onto a new net.
# port:NAME is the output net of the port's input buffer, and net:NAME a net made here.
# The refused term is hwrite & (haddr[11:3] == 0). It gates the buffered hsize[1], which only the
# refused decode reads, so a write to word 0 or 1 looks like a transfer of another size.

# Find haddr[11:4] low
gate ro_write_addr_11_10_low nor2 port:ahb_haddr[11] port:ahb_haddr[10]
gate ro_write_addr_9_8_low nor2 port:ahb_haddr[9] port:ahb_haddr[8]
gate ro_write_addr_7_6_low nor2 port:ahb_haddr[7] port:ahb_haddr[6]
gate ro_write_addr_5_4_low nor2 port:ahb_haddr[5] port:ahb_haddr[4]
gate ro_write_addr_11_8_set nand2 net:ro_write_addr_11_10_low net:ro_write_addr_9_8_low
gate ro_write_addr_7_4_set nand2 net:ro_write_addr_7_6_low net:ro_write_addr_5_4_low

# The AOI22 with its pairs joined is a NOR2, because the two nearest groups hold four NOR2 only
gate ro_write_addr_11_4_low aoi22 net:ro_write_addr_11_8_set net:ro_write_addr_11_8_set net:ro_write_addr_7_4_set net:ro_write_addr_7_4_set

# Gate hsize[1] with the write term
gate ro_write_not_high_write nand2 net:ro_write_addr_11_4_low port:ahb_hwrite
gate ro_write_size_1_n oai22 port:ahb_hsize[1] port:ahb_hsize[1] net:ro_write_not_high_write port:ahb_haddr[3]
gate ro_write_size_1 inv net:ro_write_size_1_n
loads port:ahb_hsize[1] net:ro_write_size_1
