var count: 0..3;
startstate begin count := 0; end;
rule "step" count < 3 ==> begin count := count + 1; end;
rule "wrap" count = 3 ==> begin count := 0; end;
invariant "never three" count != 3;
