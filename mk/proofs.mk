# Proofs that mutant survivors change no output

.PHONY: proofs

proofs:
	python3 tests/proofs/proofs.py --build $(BUILD)/proofs
