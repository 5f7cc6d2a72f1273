# the count takes a refused write's number off (apply instead of take)
s/assign dropped_left = ~status_take ? dropped_count :/assign dropped_left = ~status_apply ? dropped_count :/
