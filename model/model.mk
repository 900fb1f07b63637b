# Each model also runs once with each rule of the specification removed, and
# that run must fail with the case that the rule prevents.

model_build := build/model
model_check := sh model/check_model.sh

.PHONY: model model-stripe-lock model-lock-table

model: model-stripe-lock model-lock-table

model-stripe-lock:
	$(model_check) model/stripe_lock.m $(model_build) stripe_lock
	$(model_check) model/stripe_lock.m $(model_build) stripe_lock_no_age_rule AGE_RULE=false --expect "read differs from arrival order"
	$(model_check) model/stripe_lock.m $(model_build) stripe_lock_request_twice REQUEST_ONCE=false --expect "every descriptor completes\" violated"
	$(model_check) model/stripe_lock.m $(model_build) stripe_lock_no_window SEQUENCE_WINDOW=false --expect "completion slot taken"

model-lock-table:
	$(model_check) model/lock_table.m $(model_build) lock_table
	$(model_check) model/lock_table.m $(model_build) lock_table_release_wins SAME_CYCLE=1 --expect "release of a free entry"
	$(model_check) model/lock_table.m $(model_build) lock_table_one_decrement SAME_CYCLE=2 --expect "every descriptor completes\" violated"
