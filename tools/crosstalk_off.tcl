# laypnr's repair buffers nets into and over hardened blocks against crosstalk, which no limit of
# the design asks for: at the top that took 16,744 buffers in 14,349 nets. The setting is kept in
# the database for the later stages.
set_signoff_parts -noise_cures 0
