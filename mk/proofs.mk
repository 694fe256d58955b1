# Proofs of what mutant survivors change

.PHONY: proofs

proofs:
	python3 tests/proofs/proofs.py --build $(BUILD)/proofs
