# flatten ahead of the first purge and mark each register's own wire, so that
# the flip-flops keep their register names rather than those of the ports they drive
flatten
setattr -set flow_register 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d

# copies of a register made for timing carry keep on their wire; the flip-flops get it too,
# or the merge of equal cells folds them back into one
setattr -set keep 1 a:keep {%ci1:+[Q]} {t:$*dff*} %i
