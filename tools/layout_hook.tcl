# Layout tool settings

# Leave the wires over partitions to timing repair alone
# laypnr's repair also sharpens edges against crosstalk on every net near a hardened block, which no sign-off limit
# asks for. At the slice it put 16,453 buffers into 10,859 nets in one pass and broke setup and hold with them.
if {[info exists noise_repair] && !$noise_repair} {
    set_signoff_parts -noise_cures 0
}
