set sdc_mode shift
source constraints/srt_tile.sdc
