set sdc_mode shift
source constraints/srt_top.sdc
