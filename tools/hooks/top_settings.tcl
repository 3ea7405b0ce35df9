# Top layout, before the taps: no cures of nets that neighbours disturb (see tools.mk)
set_signoff_parts -noise_cures 0
set_signoff_parts
