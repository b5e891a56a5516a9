# Settings of the derivative at LOOKAHEAD 2, read after the base's
# The io and cache queues' record SRAMs stand at y = 88.8 um with their pins on their south edge,
# just above the north edge of the CRC region at 88.0 um. With the flit-chain rule, global route at 2
# left 153 of the die's 218 tracks of overflow in the band from x = 90 to 100 um, y = 80 to 90 um,
# on the record read data, its read address and the CRC stage's nets, and the detailed route stayed
# at 150 to 200 violations for twelve iterations. Swelling cells sooner (a route demand target of
# 0.85) made it worse, 190 tracks there, since the CRC cells are held in the region. The region's
# north edge therefore stops 4.8 um short of the SRAMs, which leaves that band to the record buses.
set crc_region {84.0 18.0 121.5 84.0}
