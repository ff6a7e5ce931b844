# parent of the top-level trial
set TRIAL_TOP kvsq_trial
set TRIAL_INSTANCE u_kvsq
set TRIAL_BUFFER {BUFx2_ASAP7_75t_L A Y}

# floorplan, in um
# The block's origin sits on a common multiple of the site and the M3, M5
# and M7 track pitches in x (1.728 um), and of the row and the M4 and M6
# pitches in y (8.64 um), so every block pin and strap lies on a parent track.
set TRIAL_MARGIN_X 20.736
set TRIAL_MARGIN_Y 17.28
set TRIAL_CORE_MARGIN 1.08
set TRIAL_HALO_X 2.16
set TRIAL_HALO_Y 1.08
set TRIAL_PLACE_DENSITY 0.5

# timing
set TRIAL_SDC [expr {[info exists ::env(TRIAL_SDC)] ? $::env(TRIAL_SDC) : "constraints/trial_top.sdc"}]
set TRIAL_CORNERS {slow SS typical TT fast FF}

# width of the band around the block in which no via is dropped, in um;
# M4's end-of-line keep-out reaches 0.048 um back from a wire end
set TRIAL_PIN_ACCESS_BAND 0.144
