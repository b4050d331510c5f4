include = ["signoff/ical_top.limits.toml", "signoff/ical_top.common.toml"]

# release 1.0's layout; another layout is judged with -D build=FOLDER
[vars]
build = "build/ical_top"
variant = ""
