# Credit-return ECO: the released routed layout as the frozen start

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(ECO_START_DEF)
write_db $::env(ECO_START_ODB)
puts "start: wrote $::env(ECO_START_ODB) from $::env(ECO_START_DEF)"
