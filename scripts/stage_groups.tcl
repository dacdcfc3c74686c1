# -----------------------------------------------------------------------------
# stage_groups.tcl  Register groups of the arithmetic stages (R7)
# -----------------------------------------------------------------------------
# Sourced by scripts/stage_balance.tcl, which measures the spread of their
# worst setup slacks, and by flow/eco.tcl, which repairs the lagging groups.
# Each group is a register name pattern. Valid bits are control, not
# arithmetic, so they are left out. Synthesis names a register that drives a
# module output after that output, so the last stage of a unit has two names.

set ::stage_groups {
    ifft_s1        {u_ifft.ifft_s1_*}
    ifft_s2        {u_ifft.ifft_s2_*}
    twiddle_s1     {u_ifft.twiddle_s1_*}
    twiddle_s2     {u_ifft.twiddle_s2_*}
    ifft_s3        {u_ifft.ifft_s3_*}
    ifft_s4        {u_ifft.ifft_s4_*}
    intensity_s1   {u_intensity.intensity_s1_*}
    intensity_s2   {u_intensity.intensity_s2_*}
    intensity_s3   {u_intensity.intensity_s3_* u_intensity.intensity_value*}
    doppler_s1     {u_doppler.doppler_s1_*}
    doppler_s2     {u_doppler.doppler_s2_*}
    doppler_s3     {u_doppler.doppler_s3_* {u_doppler.centroid\[*}}
    peak_s1        {u_peak.peak_s1_*}
    peak_s2        {u_peak.peak_s2_*}
    peak_run       {u_peak.peak_run_*}
    peak_div       {u_peak.peak_div_*}
    peak_cdiv      {u_peak.peak_cdiv_*}
    lsq_s1         {u_lsq.lsq_s1_*}
    lsq_s2         {u_lsq.lsq_s2_*}
    lsq_s3         {u_lsq.lsq_s3_*}
    lsq_s4         {u_lsq.lsq_s4_* u_lsq.record_data*}
}

# Registers of one group, by the patterns above
proc stage_group_registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match *_valid* $name]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}
