# the count is masked only while the synchronized flag rises, not while it falls
s/assign flag_change = flag_sync ^ flag_delayed;/assign flag_change = flag_sync \& ~flag_delayed;/
