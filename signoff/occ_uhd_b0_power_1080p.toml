# Power of stepping B0 on the 1080p workload (the bench's frame_1080p run), for the integration notes.
# Its whole sign-off runs take the UHD workload (signoff/occ_uhd_b0.toml).
include = ["signoff/occ_uhd_b0.toml"]

[power]
workload = "test=frame_1080p"
