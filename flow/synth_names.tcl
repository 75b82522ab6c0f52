# flatten ahead of the first purge and mark each register's own wire, so that
# the flip-flops keep their register names rather than those of the ports they drive
flatten
setattr -set flow_register 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
