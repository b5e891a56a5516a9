First BENCH FAIL line of each run of make eco-ro-write-released-fails, the ECO's bench on release 2.1's ahb_slave: +test=registers, then +test=registers +status_first
BENCH FAIL write to ID ended with OKAY, expected the ERROR of a refused access
BENCH FAIL write to STATUS ended with OKAY, expected the ERROR of a refused access
