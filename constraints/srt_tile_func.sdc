set sdc_mode func
source constraints/srt_tile.sdc
