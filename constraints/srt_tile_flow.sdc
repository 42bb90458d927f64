# Layout times the functional clock with scan_en left free, so that its net is buffered and the
# shift paths get hold repair. Sign-off holds it by case analysis in each mode.
set sdc_mode flow
source constraints/srt_tile.sdc
