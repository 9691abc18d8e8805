# Memory of sign-off runs

MEMORY_MONITOR := flow/memory_monitor.py
MEMORY_SELFTEST := build/memory-selftest

.PHONY: memory-monitor-selftest

# The stand-in run holds a 500 MiB child over a 200 MiB grandchild, so a peak
# of 700 MiB or more shows that the whole tree was summed. The second monitor
# watches a configuration that never runs and must fail when stopped.
memory-monitor-selftest:
	@rm -rf $(MEMORY_SELFTEST)
	@mkdir -p $(MEMORY_SELFTEST)
	@python3 $(MEMORY_MONITOR) $(MEMORY_SELFTEST)/tree.log --config x.toml > /dev/null & monitor=$$!; \
	  sleep 3; \
	  python3 tests/cases/memory/signoff_run.py run x.toml; \
	  sleep 3; \
	  touch $(MEMORY_SELFTEST)/tree.log.stop; \
	  wait $$monitor || { tail -5 $(MEMORY_SELFTEST)/tree.log; echo "memory-monitor-selftest: the monitor failed on a run that was there  FAIL"; exit 1; }
	@grep '^run x.toml:' $(MEMORY_SELFTEST)/tree.log
	@awk '/^run x.toml:/ { for (i = 1; i < NF; i++) { if ($$i == "peak") peak = $$(i + 1); if ($$i == "descendant") { name = $$(i + 1); size = $$(i + 2) } } } \
	  END { ok = peak >= 700 && size >= 500 && name ~ /^python/; \
	    print "memory-monitor-selftest: x.toml peak " peak + 0 " MiB, largest descendant " name " " size + 0 " MiB" (ok ? "" : "  FAIL"); exit !ok }' \
	  $(MEMORY_SELFTEST)/tree.log
	@python3 $(MEMORY_MONITOR) $(MEMORY_SELFTEST)/absent.log --config never.toml > /dev/null & monitor=$$!; \
	  sleep 3; \
	  kill -TERM $$monitor; \
	  wait $$monitor; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'FAILED: never.toml was never seen' $(MEMORY_SELFTEST)/absent.log; then \
	    echo "memory-monitor-selftest: a configuration that never ran fails"; \
	  else \
	    tail -5 $(MEMORY_SELFTEST)/absent.log; echo "memory-monitor-selftest: exit $$status where a failure (1) was due  FAIL"; exit 1; \
	  fi
	@echo "memory-monitor-selftest: PASS"
