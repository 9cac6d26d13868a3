# Spoiled database cases

# Spoil a copy of the database with each case, then run the check on the copy, which must exit 1 with
# every item that the case names failed. Arguments: the check's name, its cases, the database, the
# build folder, the variable that gives the check its database, the check's command, the threads.
define database_cases
	@test -n "$(2)" || { echo "$(1): no cases"; exit 1; }
	@test -r $(3) || { echo "$(1): $(3) is missing"; exit 2; }
	@for case in $(2); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "$(1): case $$name names no item"; exit 1; }; \
		echo "$(1): case $$name, expecting a failed $$expect"; \
		folder=$(4)/case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		CASE_SOURCE=$(3) CASE_DATABASE=$$folder/final.odb \
			openroad -no_splash -threads $(7) -exit $$case > $$folder/case.log 2>&1; \
		grep '^case:' $$folder/case.log; \
		test -s $$folder/final.odb || { echo "$(1): case $$name wrote no database"; exit 1; }; \
		status=0; \
		$(5)=$$folder/final.odb $(6) > $$folder/check.log 2>&1 || status=$$?; \
		grep '^$(1): \(FAIL\|could not run\)' $$folder/check.log; \
		test $$status -eq 1 || { echo "$(1): case $$name ended with status $$status, not a failed item"; exit 1; }; \
		for item in $$expect; do \
			grep -q "^$(1): FAIL $$item " $$folder/check.log || \
				{ echo "$(1): case $$name failed, but not on $$item"; exit 1; }; \
		done; \
	done
	@echo "$(1): every case failed as expected"
endef
