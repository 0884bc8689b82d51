# ---------------------------------------------------------------------
# murphi_no_repeat.sed  Link model without the far end's idle repeat
# ---------------------------------------------------------------------
# A lost nack then stops the link. make model-cases expects a failure.
s/FAR_END_REPEATS : true;/FAR_END_REPEATS : false;/
