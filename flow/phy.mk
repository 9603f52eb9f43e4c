PYTHON_EXE ?= python3

.PHONY: phy-views check-phy

phy-views:
	$(PYTHON_EXE) views/gen_phy_views.py build/views

check-phy: phy-views
	$(PYTHON_EXE) tests/check_phy_views.py views
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/phy_damaged.sh
