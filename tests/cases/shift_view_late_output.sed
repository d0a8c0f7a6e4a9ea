# The shift view's clock-to-output rise delay of exp_valid at the smallest load is 1 ps longer than the func view's.
# sed has no arithmetic, so the integer part is counted up digit by digit with carry (the value is positive).
/pin("exp_valid")/,/values("/{
/values("/{
s/values("\([0-9]*\)\./values("\1@./
tcarry
:carry
s/9\(_*\)@/_\1@/
tcarry
s/"\(_*\)@/"1\1@/;tdone
s/8\(_*\)@/9\1@/;tdone
s/7\(_*\)@/8\1@/;tdone
s/6\(_*\)@/7\1@/;tdone
s/5\(_*\)@/6\1@/;tdone
s/4\(_*\)@/5\1@/;tdone
s/3\(_*\)@/4\1@/;tdone
s/2\(_*\)@/3\1@/;tdone
s/1\(_*\)@/2\1@/;tdone
s/0\(_*\)@/1\1@/
:done
y/_/0/
s/@//
}
}
