# ---------------------------------------------------------------------
# murphi_strict_nack.sed  Link model with the contract's strict nack range
# ---------------------------------------------------------------------
# A nack of next_new is dropped again, so a nack of a corrupted duplicate
# loses its ack and the link stops. make model-cases expects a failure.
s/if offset < sent | (word.nack & offset = sent) then/if offset < sent then/
