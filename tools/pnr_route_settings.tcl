# laypnr's settings for the top's repair of slew and load on global routes. Its cures for nets that
# neighbours may disturb would buffer every net into or over the slices: 23,097 buffers in 20,049
# nets, which took the overflow from 3,760 to 13,546 tracks. No limit asks for them, so they are
# turned off, and the repair mends the real slew and load misses alone (2,089 buffers).
set_signoff_parts -noise_cures 0
