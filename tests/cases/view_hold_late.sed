# A partition view whose hold values are 10 to 1000 ps too large, as from a session that timed a slower clock tree:
# each positive value of each hold table gains a leading 1
/timing_type : hold_rising;/,/}/{
/values(/s/\([" ]\)\([0-9]\)/\11\2/g
}
