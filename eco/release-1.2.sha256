34ded584be8f683c79cc5bc0b5ce9c351a6baeccbbb6110cfda0dd1555f686de  ical_top/final/ical_top.v
7dc77db91837ae0a4827b2b0652829c36d4bac5ec3f73050cf5146cb3203a269  ical_top/final/ical_top.def
b78806cdf6f947d0e66fa128efd0f85cf2672743057560fbcc11dd94375a9c4f  ical_top_compact/final/ical_top.v
58c6aabd1a2d3ab3eaa2f6cafe86d24a2dc0a7c67ea91052c3e0d342d2307544  ical_top_compact/final/ical_top.def
